// Reset synchronizer with asynchronous assertion and synchronous release.
module ifu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,    // from the pin
  input  logic test_mode,
  output logic reset_n_out
);

  logic released;

  ifu_sync2 u_sync (
    .clk      (clk),
    .rst_n    (reset_n_in),
    .data_in  (1'b1),
    .data_out (released)
  );

  // Test mode takes the reset straight from the pin so that the tester
  // controls every reset and the synchronizer flops can be scanned.
  assign reset_n_out = test_mode ? reset_n_in : released;

endmodule
