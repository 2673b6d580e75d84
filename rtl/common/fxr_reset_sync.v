// ============================================================================
// fxr_reset_sync.v : reset synchronizer, both edges
// ============================================================================

module fxr_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire scan_mode,
  output wire rst
);

  wire rst_n_sync;

  // Assertion is synchronized as well as release, so no flop ever samples
  // a reset edge that is asynchronous to its clock
  fxr_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  // Scan mode hands the reset to the port
  assign rst = scan_mode ? ~rst_n_in : ~rst_n_sync;

endmodule
