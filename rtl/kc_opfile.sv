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
  assign rd_data = '0;
endmodule
