// CIR lag memory, one port

module kc_lag_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  logic        enable_pin;
  logic        write_pin;
  logic        read_pin;
  logic [7:0]  addr_pin;
  logic [47:0] data_pin;
  logic [47:0] dout;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_pin <= 1'b0;
      write_pin <= 1'b0;
      read_pin <= 1'b0;
    end else begin
      enable_pin <= en;
      write_pin <= en && we;
      read_pin <= en && !we;
    end
  end

  always_ff @(posedge clk) begin
    addr_pin <= addr;
    data_pin <= wdata;
  end

  RM_IHPSG13_1P_256x48_c2_bm_bist macro (
    .A_CLK(clk),
    .A_MEN(enable_pin),
    .A_WEN(write_pin),
    .A_REN(read_pin),
    .A_ADDR(addr_pin),
    .A_DIN(data_pin),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({48{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(48'd0),
    .A_BIST_BM(48'd0)
  );

  // capture register
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
