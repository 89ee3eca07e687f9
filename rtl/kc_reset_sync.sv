// Reset synchronizer, asynchronous assertion and synchronous release

module kc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  kc_sync2 #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_release (
    .clk(clk),
    .rst_n(rst_n_in),
    .d(1'b1),
    .q(released)
  );

  // Scan drives the reset pin directly, so bypass the synchronizer in test mode
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
