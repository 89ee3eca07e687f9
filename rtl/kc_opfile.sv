// Operand file of two halves, each holding one group of samples. Four read
// lanes select entries of one half through a 16-to-1 multiplexer per half and
// the half select, in the cycle of the request. The result and load groups
// write four entries each at the end of the cycle, and every entry has its own
// clock gate, opened only when a write lane addresses it. The read selection,
// the group selection and each entry's lane selection are the library's
// multiplexer cells (kc_mux2, kc_mux4), so that every cell of the file keeps a
// name under it and the file is built from scan flops and multiplexers.

module kc_opfile #(
  parameter int OPF_ENTRIES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             rd_valid,
  input  logic             rd_half,
  input  logic [3:0][3:0]  rd_index,
  output logic [3:0][31:0] rd_data,
  input  logic             res_valid,
  input  logic             res_half,
  input  logic [3:0][3:0]  res_index,
  input  logic [3:0][31:0] res_data,
  input  logic             ld_valid,
  input  logic             ld_half,
  input  logic [3:0][3:0]  ld_index,
  input  logic [3:0][31:0] ld_data
);

  localparam int HALF_ENTRIES = OPF_ENTRIES / 2;
  localparam int LANES = 4;

  logic [31:0] entry [2][HALF_ENTRIES];

  // The multiplexer trees are built for 16 entries a half, the reach of the
  // four-bit read and write indexes.
  if (HALF_ENTRIES != 16) begin : g_size
    $error("kc_opfile: the multiplexer trees need OPF_ENTRIES = 32");
  end

  // read lanes
  // Each bit of a lane: four 4-to-1 cells on the index's low bits and one on
  // its high bits in each half, then the half select.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
      logic [1:0]      half_bit;

      for (genvar half = 0; half < 2; half++) begin : g_half
        logic [3:0] quarter;

        for (genvar group = 0; group < 4; group++) begin : g_quarter
          kc_mux4 u_mux (
            .a0(entry[half][4 * group][bit_index]),
            .a1(entry[half][4 * group + 1][bit_index]),
            .a2(entry[half][4 * group + 2][bit_index]),
            .a3(entry[half][4 * group + 3][bit_index]),
            .sel(rd_index[lane][1:0]),
            .y(quarter[group])
          );
        end

        kc_mux4 u_mux (
          .a0(quarter[0]),
          .a1(quarter[1]),
          .a2(quarter[2]),
          .a3(quarter[3]),
          .sel(rd_index[lane][3:2]),
          .y(half_bit[half])
        );
      end

      kc_mux2 u_mux (
        .a0(half_bit[0]),
        .a1(half_bit[1]),
        .sel(rd_half),
        .y(rd_data[lane][bit_index])
      );
    end
  end

  // write group of each half
  // The two groups never write one half in the same cycle, so each half first
  // picks its group and then each entry picks one of four lanes.
  logic             half_written [2];
  logic [3:0][3:0]  write_index [2];
  logic [3:0][31:0] write_data [2];

  for (genvar half = 0; half < 2; half++) begin : g_group
    logic result_write;

    assign result_write = res_valid && res_half == 1'(half);
    assign half_written[half] = result_write || (ld_valid && ld_half == 1'(half));
    assign write_index[half] = result_write ? res_index : ld_index;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
        kc_mux2 u_mux (
          .a0(ld_data[lane][bit_index]),
          .a1(res_data[lane][bit_index]),
          .sel(result_write),
          .y(write_data[half][lane][bit_index])
        );
      end
    end
  end

  // entries
  logic [1:0][HALF_ENTRIES-1:0] entry_written;

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar index = 0; index < HALF_ENTRIES; index++) begin : g_entry
      logic [LANES-1:0] lane_hit;
      logic [1:0]       lane;
      logic [31:0]      data;
      logic             entry_clk;
      logic [31:0]      value;

      always_comb begin
        for (int lane_index = 0; lane_index < LANES; lane_index++) begin
          lane_hit[lane_index] = half_written[half] && write_index[half][lane_index] == 4'(index);
        end
      end

      // The write lanes address distinct entries, so at most one lane hits;
      // with none, the clock gate stays shut and the selection does not count.
      assign lane = {lane_hit[3] | lane_hit[2], lane_hit[3] | lane_hit[1]};
      assign entry_written[half][index] = |lane_hit;

      for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
        kc_mux4 u_mux (
          .a0(write_data[half][0][bit_index]),
          .a1(write_data[half][1][bit_index]),
          .a2(write_data[half][2][bit_index]),
          .a3(write_data[half][3][bit_index]),
          .sel(lane),
          .y(data[bit_index])
        );
      end

      kc_clock_gate u_clock_gate (
        .clk(clk),
        .enable(entry_written[half][index]),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= data;
      end

      assign entry[half][index] = value;
    end
  end

  // outstanding reads
  // A read marks its entries until a result or load write replaces them, and
  // a marked entry must not be read again.
  logic [1:0][HALF_ENTRIES-1:0] entry_read;
  logic [1:0][HALF_ENTRIES-1:0] outstanding;

  always_comb begin
    entry_read = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rd_valid) begin
        entry_read[rd_half] = entry_read[rd_half] | (HALF_ENTRIES'(1) << rd_index[lane]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= entry_read | (outstanding & ~entry_written);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !rd_valid || !outstanding[rd_half][rd_index[lane]]);

    for (genvar other = lane + 1; other < LANES; other++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n) !res_valid || res_index[lane] != res_index[other]);
      assert property (@(posedge clk) disable iff (!rst_n) !ld_valid || ld_index[lane] != ld_index[other]);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(res_valid && ld_valid && res_half == ld_half));

endmodule
