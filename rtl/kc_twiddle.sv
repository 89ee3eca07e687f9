module kc_twiddle (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0][9:0]  tw_angle,
  input  logic             tw_inverse,
  output logic [1:0][31:0] tw_out,
  input  logic             ramp_load,
  input  logic [23:0]      ramp_start,
  input  logic             ramp_advance,
  input  logic [14:0]      ramp_step,
  input  logic             ramp_select
);
  assign tw_out = '0;
endmodule
