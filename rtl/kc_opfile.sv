// Operand file of two halves, each holding one group of samples. Four read
// lanes select entries of one half through a 16-to-1 multiplexer per half and
// the half select, in the cycle of the request. The result and load groups
// write four entries each at the end of the cycle, and every entry has its own
// clock gate, opened only when a write lane addresses it.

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

  // read lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    logic [31:0] half_data [2];

    assign half_data[0] = entry[0][rd_index[lane]];
    assign half_data[1] = entry[1][rd_index[lane]];
    assign rd_data[lane] = rd_half ? half_data[1] : half_data[0];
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
    assign write_data[half] = result_write ? res_data : ld_data;
  end

  // entries
  logic [1:0][HALF_ENTRIES-1:0] entry_written;

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar index = 0; index < HALF_ENTRIES; index++) begin : g_entry
      logic [LANES-1:0] lane_hit;
      logic [31:0]      data;
      logic             entry_clk;
      logic [31:0]      value;

      always_comb begin
        data = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          lane_hit[lane] = half_written[half] && write_index[half][lane] == 4'(index);
          data = data | (write_data[half][lane] & {32{lane_hit[lane]}});
        end
      end

      assign entry_written[half][index] = |lane_hit;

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
