// ============================================================================
// fxr_lane.v : lane partition
// ============================================================================

module fxr_lane #(
  parameter FIFO_DEPTH = 12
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

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire lane_rst;
  wire core_rst;
  wire lane_rst_core;

  fxr_lane_reset u_reset (
    .lclk          (lclk),
    .lrst_n        (lrst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_mode     (scan_mode),
    .lane_rst      (lane_rst),
    .core_rst      (core_rst),
    .lane_rst_core (lane_rst_core)
  );

  // ==========================================================================
  // Capture and clock crossing
  // ==========================================================================

  wire [159:0] cap_data;
  wire         cap_valid;

  fxr_lane_capture u_capture (
    .lclk       (lclk),
    .lane_rst   (lane_rst),
    .scan_en    (scan_en),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .cap_data   (cap_data),
    .cap_valid  (cap_valid)
  );

  wire [159:0] rd_data;
  wire         rd_valid;
  wire         lane_down;

  fxr_lane_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .lclk          (lclk),
    .lane_rst      (lane_rst),
    .scan_en       (scan_en),
    .wr_data       (cap_data),
    .wr_valid      (cap_valid),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .lane_rst_core (lane_rst_core),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .lane_down     (lane_down)
  );

  // ==========================================================================
  // Datapath clock gate
  // ==========================================================================

  wire pipe_busy;
  wire drain;
  wire data_clk;
  wire data_load = rd_valid | pipe_busy | drain | core_rst;

  fxr_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // ==========================================================================
  // Hunt, align and lock
  // ==========================================================================

  wire [159:0] prev_word;
  wire         aligned_valid;
  wire         hunt_found;
  wire [7:0]   hunt_offset;
  wire [1:0]   hunt_instance;
  wire         hunt_parity;

  fxr_lane_hunt u_hunt (
    .core_clk      (core_clk),
    .data_clk      (data_clk),
    .lane_down     (lane_down),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .prev_word     (prev_word),
    .aligned_valid (aligned_valid),
    .pipe_busy     (pipe_busy),
    .hunt_found    (hunt_found),
    .hunt_offset   (hunt_offset),
    .hunt_instance (hunt_instance),
    .hunt_parity   (hunt_parity)
  );

  wire [7:0]   offset;
  wire [159:0] aligned_data;

  fxr_lane_align u_align (
    .core_clk     (core_clk),
    .data_clk     (data_clk),
    .rd_data      (rd_data),
    .prev_word    (prev_word),
    .offset       (offset),
    .aligned_data (aligned_data)
  );

  wire pack_enable;
  wire pack_valid;
  wire pack_first;
  wire pack_odd;

  fxr_lane_lock u_lock (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .lane_down     (lane_down),
    .rd_valid      (rd_valid),
    .hunt_found    (hunt_found),
    .hunt_offset   (hunt_offset),
    .hunt_instance (hunt_instance),
    .hunt_parity   (hunt_parity),
    .aligned_valid (aligned_valid),
    .aligned_head  (aligned_data[42:0]),
    .offset        (offset),
    .pack_enable   (pack_enable),
    .pack_valid    (pack_valid),
    .pack_first    (pack_first),
    .pack_odd      (pack_odd),
    .st_lock       (st_lock),
    .st_instance   (st_instance),
    .st_am_error   (st_am_error),
    .st_lock_lost  (st_lock_lost)
  );

  // ==========================================================================
  // Pack
  // ==========================================================================

  fxr_lane_pack u_pack (
    .core_clk  (core_clk),
    .data_clk  (data_clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .data_load (data_load),
    .enable    (pack_enable),
    .in_valid  (pack_valid),
    .in_first  (pack_first),
    .in_odd    (pack_odd),
    .in_data   (aligned_data),
    .drain     (drain),
    .pk_data   (pk_data),
    .pk_valid  (pk_valid),
    .pk_sof    (pk_sof),
    .pk_odd    (pk_odd)
  );

  // Chains are stitched in layout
  assign scan_out = 4'd0;

endmodule
