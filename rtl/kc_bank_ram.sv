// Two-port bank memory, write on port A and read on port B

module kc_bank_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        write_pin;
  logic [7:0]  write_addr_pin;
  logic [31:0] write_data_pin;
  logic        read_pin;
  logic [7:0]  read_addr_pin;
  logic [31:0] read_dout;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pin <= 1'b0;
      read_pin <= 1'b0;
    end else begin
      write_pin <= wr_en;
      read_pin <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    write_addr_pin <= wr_addr;
    write_data_pin <= wr_data;
    read_addr_pin <= rd_addr;
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist macro (
    .A_CLK(clk),
    .A_MEN(write_pin),
    .A_WEN(write_pin),
    .A_REN(1'b0),
    .A_ADDR(write_addr_pin),
    .A_DIN(write_data_pin),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(read_pin),
    .B_WEN(1'b0),
    .B_REN(read_pin),
    .B_ADDR(read_addr_pin),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(read_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // capture register
  always_ff @(posedge clk) begin
    rd_data <= read_dout;
  end

  // one word is never read and written in the same cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(wr_en && rd_en && wr_addr == rd_addr));
    end
  end

endmodule
