module kc_accumulator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             acc_begin,
  input  logic [6:0]       acc_shift,
  input  logic [8:0]       acc_delay,
  input  logic             acc_first,
  input  logic [1:0]       acc_valid,
  input  logic [1:0][9:0]  acc_index,
  input  logic [1:0][31:0] acc_data,
  output logic             acc_busy,
  output logic [1:0]       sat_cir_add,
  input  logic             stream_start,
  input  logic             stream_zero,
  output logic             stream_done,
  output logic [63:0]      cir_tdata,
  output logic             cir_tvalid,
  output logic             cir_tlast,
  input  logic             cir_tready
);
  assign acc_busy = 1'b0;
  assign sat_cir_add = '0;
  assign stream_done = 1'b0;
  assign cir_tdata = '0;
  assign cir_tvalid = 1'b0;
  assign cir_tlast = 1'b0;
endmodule
