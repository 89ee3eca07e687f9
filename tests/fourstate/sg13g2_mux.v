// Behavioural multiplexers in place of the kit's sg13g2_mux2_1 and sg13g2_mux4_1

module sg13g2_mux2_1 (
  input  A0,
  input  A1,
  input  S,
  output X
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_mux4_1 (
  input  A0,
  input  A1,
  input  A2,
  input  A3,
  input  S0,
  input  S1,
  output X
);

  assign X = S1 ? (S0 ? A3 : A2) : (S0 ? A1 : A0);

endmodule
