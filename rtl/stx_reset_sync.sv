// Reset synchronizer: asynchronous assertion, two-flop release, bypassed in test mode.
module stx_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  stx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_release (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // Scan shift drives every reset straight from its pin.
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
