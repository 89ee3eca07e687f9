// Multiplexer cells of the library, wrapped like the clock gate so that
// synthesis keeps each one under the name of its instance.

module kc_mux2 (
  input  logic a0,
  input  logic a1,
  input  logic sel,
  output logic y
);

  sg13g2_mux2_1 u_cell (
    .A0(a0),
    .A1(a1),
    .S(sel),
    .X(y)
  );

endmodule

module kc_mux4 (
  input  logic       a0,
  input  logic       a1,
  input  logic       a2,
  input  logic       a3,
  input  logic [1:0] sel,
  output logic       y
);

  sg13g2_mux4_1 u_cell (
    .A0(a0),
    .A1(a1),
    .A2(a2),
    .A3(a3),
    .S0(sel[0]),
    .S1(sel[1]),
    .X(y)
  );

endmodule
