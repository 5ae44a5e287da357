module mle_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic released;

  mle_sync u_release (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // scan needs the reset port in direct control
  assign rst_n_sync = test_mode ? rst_n : released;

endmodule
