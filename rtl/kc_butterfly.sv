module kc_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_mode,
  input  logic [1:0]  in_shift,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_w,
  output logic        out_valid,
  output logic [31:0] out0,
  output logic [31:0] out1,
  output logic [1:0]  out_sat,
  output logic [16:0] out_peak
);
  assign out_valid = 1'b0;
  assign out0 = '0;
  assign out1 = '0;
  assign out_sat = '0;
  assign out_peak = '0;
endmodule
