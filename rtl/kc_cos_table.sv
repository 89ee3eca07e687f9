module kc_cos_table (
  input  logic [8:0]  index,
  output logic [14:0] value
);
  assign value = '0;
endmodule
