// ============================================================================
// fxr_lane_reset.v : lane partition reset synchronizers
// ============================================================================

module fxr_lane_reset (
  input  wire lclk,
  input  wire lrst_n,
  input  wire core_clk,
  input  wire core_rst_n,
  input  wire scan_mode,
  output wire lane_rst,
  output wire core_rst,
  output wire lane_rst_core
);

  // Lane reset in its own clock
  fxr_reset_sync u_lane_sync (
    .clk       (lclk),
    .rst_n_in  (lrst_n),
    .scan_mode (scan_mode),
    .rst       (lane_rst)
  );

  // Core reset
  fxr_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  // Lane reset seen by the core
  wire lrst_n_core;

  fxr_sync #(.WIDTH(1)) u_lane_core_sync (
    .clk (core_clk),
    .d   (lrst_n),
    .q   (lrst_n_core)
  );

  assign lane_rst_core = scan_mode ? ~lrst_n : ~lrst_n_core;

endmodule
