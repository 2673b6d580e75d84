// ============================================================================
// fxr_lane.v : lane partition (port skeleton)
// ============================================================================

module fxr_lane #(
  parameter FIFO_DEPTH = 8
) (
  input  wire         lclk,
  input  wire         lrst_n,
  input  wire [159:0] lane_data,
  input  wire         lane_valid,
  input  wire         core_clk,
  input  wire         core_rst_n,
  output wire [127:0] pk_data,
  output wire         pk_valid,
  output wire         pk_sof,
  output wire         pk_odd,
  output wire         st_lock,
  output wire [1:0]   st_instance,
  output wire         st_am_error,
  output wire         st_lock_lost,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out
);

  assign pk_data      = 128'd0;
  assign pk_valid     = 1'b0;
  assign pk_sof       = 1'b0;
  assign pk_odd       = 1'b0;
  assign st_lock      = 1'b0;
  assign st_instance  = 2'd0;
  assign st_am_error  = 1'b0;
  assign st_lock_lost = 1'b0;
  assign scan_out     = 4'd0;

endmodule
