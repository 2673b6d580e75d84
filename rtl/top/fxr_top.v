// ============================================================================
// fxr_top.v : receive frame parser top level
// ============================================================================

module fxr_top (
  input  wire         lclk0,
  input  wire         lrst0_n,
  input  wire [159:0] lane0_data,
  input  wire         lane0_valid,
  input  wire         lclk1,
  input  wire         lrst1_n,
  input  wire [159:0] lane1_data,
  input  wire         lane1_valid,
  input  wire         lclk2,
  input  wire         lrst2_n,
  input  wire [159:0] lane2_data,
  input  wire         lane2_valid,
  input  wire         lclk3,
  input  wire         lrst3_n,
  input  wire [159:0] lane3_data,
  input  wire         lane3_valid,
  input  wire         core_clk,
  input  wire         core_rst_n,
  output wire [127:0] slice0_data,
  output wire         slice0_valid,
  output wire         slice0_start,
  output wire         slice0_fill,
  output wire [127:0] slice1_data,
  output wire         slice1_valid,
  output wire         slice1_start,
  output wire         slice1_fill,
  output wire [127:0] slice2_data,
  output wire         slice2_valid,
  output wire         slice2_start,
  output wire         slice2_fill,
  output wire [127:0] slice3_data,
  output wire         slice3_valid,
  output wire         slice3_start,
  output wire         slice3_fill,
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         hsel,
  input  wire [11:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output wire         hreadyout,
  output wire [31:0]  hrdata,
  output wire         hresp,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [19:0]  scan_in,
  output wire [19:0]  scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  wire core_rst;

  fxr_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  // ==========================================================================
  // Lane partitions
  // ==========================================================================

  wire [511:0] pk_data;
  wire [3:0]   pk_valid;
  wire [3:0]   pk_sof;
  wire [3:0]   pk_odd;
  wire [3:0]   st_lock;
  wire [7:0]   st_instance;
  wire [3:0]   st_am_error;
  wire [3:0]   st_lock_lost;
  wire [15:0]  lane_scan_out;

  fxr_lane u_lane0 (
    .lclk         (lclk0),
    .lrst_n       (lrst0_n),
    .lane_data    (lane0_data),
    .lane_valid   (lane0_valid),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .pk_data      (pk_data[127:0]),
    .pk_valid     (pk_valid[0]),
    .pk_sof       (pk_sof[0]),
    .pk_odd       (pk_odd[0]),
    .st_lock      (st_lock[0]),
    .st_instance  (st_instance[1:0]),
    .st_am_error  (st_am_error[0]),
    .st_lock_lost (st_lock_lost[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (lane_scan_out[3:0])
  );

  fxr_lane u_lane1 (
    .lclk         (lclk1),
    .lrst_n       (lrst1_n),
    .lane_data    (lane1_data),
    .lane_valid   (lane1_valid),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .pk_data      (pk_data[255:128]),
    .pk_valid     (pk_valid[1]),
    .pk_sof       (pk_sof[1]),
    .pk_odd       (pk_odd[1]),
    .st_lock      (st_lock[1]),
    .st_instance  (st_instance[3:2]),
    .st_am_error  (st_am_error[1]),
    .st_lock_lost (st_lock_lost[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (lane_scan_out[7:4])
  );

  fxr_lane u_lane2 (
    .lclk         (lclk2),
    .lrst_n       (lrst2_n),
    .lane_data    (lane2_data),
    .lane_valid   (lane2_valid),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .pk_data      (pk_data[383:256]),
    .pk_valid     (pk_valid[2]),
    .pk_sof       (pk_sof[2]),
    .pk_odd       (pk_odd[2]),
    .st_lock      (st_lock[2]),
    .st_instance  (st_instance[5:4]),
    .st_am_error  (st_am_error[2]),
    .st_lock_lost (st_lock_lost[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (lane_scan_out[11:8])
  );

  fxr_lane u_lane3 (
    .lclk         (lclk3),
    .lrst_n       (lrst3_n),
    .lane_data    (lane3_data),
    .lane_valid   (lane3_valid),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .pk_data      (pk_data[511:384]),
    .pk_valid     (pk_valid[3]),
    .pk_sof       (pk_sof[3]),
    .pk_odd       (pk_odd[3]),
    .st_lock      (st_lock[3]),
    .st_instance  (st_instance[7:6]),
    .st_am_error  (st_am_error[3]),
    .st_lock_lost (st_lock_lost[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (lane_scan_out[15:12])
  );

  // Top chains are stitched after synthesis
  assign scan_out = {4'd0, lane_scan_out};

  // ==========================================================================
  // Deskew
  // ==========================================================================

  wire         flush;
  wire [3:0]   clear;
  wire         active;
  wire         running;
  wire         distribute;
  wire [3:0]   take;
  wire [3:0]   word_ready;
  wire [3:0]   head_start;
  wire [3:0]   start_held;
  wire [3:0]   deskew_overflow;
  wire [511:0] deskew_data;

  fxr_deskew u_deskew0 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .pk_data    (pk_data[127:0]),
    .pk_valid   (pk_valid[0]),
    .pk_sof     (pk_sof[0]),
    .pk_odd     (pk_odd[0]),
    .clear      (clear[0]),
    .active     (active),
    .distribute (distribute),
    .take       (take[0]),
    .word_ready (word_ready[0]),
    .head_start (head_start[0]),
    .start_held (start_held[0]),
    .overflow   (deskew_overflow[0]),
    .read_data  (deskew_data[127:0])
  );

  fxr_deskew u_deskew1 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .pk_data    (pk_data[255:128]),
    .pk_valid   (pk_valid[1]),
    .pk_sof     (pk_sof[1]),
    .pk_odd     (pk_odd[1]),
    .clear      (clear[1]),
    .active     (active),
    .distribute (distribute),
    .take       (take[1]),
    .word_ready (word_ready[1]),
    .head_start (head_start[1]),
    .start_held (start_held[1]),
    .overflow   (deskew_overflow[1]),
    .read_data  (deskew_data[255:128])
  );

  fxr_deskew u_deskew2 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .pk_data    (pk_data[383:256]),
    .pk_valid   (pk_valid[2]),
    .pk_sof     (pk_sof[2]),
    .pk_odd     (pk_odd[2]),
    .clear      (clear[2]),
    .active     (active),
    .distribute (distribute),
    .take       (take[2]),
    .word_ready (word_ready[2]),
    .head_start (head_start[2]),
    .start_held (start_held[2]),
    .overflow   (deskew_overflow[2]),
    .read_data  (deskew_data[383:256])
  );

  fxr_deskew u_deskew3 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .pk_data    (pk_data[511:384]),
    .pk_valid   (pk_valid[3]),
    .pk_sof     (pk_sof[3]),
    .pk_odd     (pk_odd[3]),
    .clear      (clear[3]),
    .active     (active),
    .distribute (distribute),
    .take       (take[3]),
    .word_ready (word_ready[3]),
    .head_start (head_start[3]),
    .start_held (start_held[3]),
    .overflow   (deskew_overflow[3]),
    .read_data  (deskew_data[511:384])
  );

  wire [3:0] in_service;
  wire [3:0] reasm_overflow;
  wire       map_valid;
  wire       align_error;
  wire       skew_ovf;
  wire       reasm_ovf;
  wire       align_err;

  fxr_deskew_ctrl u_deskew_ctrl (
    .clk             (core_clk),
    .rst             (core_rst),
    .st_lock         (st_lock),
    .st_instance     (st_instance),
    .map_valid       (map_valid),
    .start_held      (start_held),
    .deskew_overflow (deskew_overflow),
    .reasm_overflow  (reasm_overflow),
    .align_error     (align_error),
    .in_service      (in_service),
    .clear           (clear),
    .active          (active),
    .flush           (flush),
    .running         (running),
    .distribute      (distribute),
    .skew_ovf        (skew_ovf),
    .reasm_ovf       (reasm_ovf),
    .align_err       (align_err)
  );

  // ==========================================================================
  // Distributor and crossbar
  // ==========================================================================

  wire [511:0] slice_words;
  wire [3:0]   slice_words_valid;
  wire         start_tag;
  wire         start_commit;
  wire [79:0]  start_map;
  wire         commit_req;
  wire [79:0]  commit_map;
  wire         commit_done;
  wire         commit_wait;
  wire [79:0]  active_map;
  wire         read_commit;

  fxr_expand u_expand (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .flush        (flush),
    .distribute   (distribute),
    .word_ready   (word_ready),
    .head_start   (head_start),
    .take         (take),
    .align_error  (align_error),
    .deskew_data  (deskew_data),
    .slice_data   (slice_words),
    .slice_valid  (slice_words_valid),
    .start_tag    (start_tag),
    .start_commit (start_commit),
    .start_map    (start_map),
    .commit_req   (commit_req),
    .commit_map   (commit_map),
    .read_commit  (read_commit),
    .commit_done  (commit_done),
    .map_valid    (map_valid),
    .commit_wait  (commit_wait),
    .active_map   (active_map)
  );

  // ==========================================================================
  // Reassembly and output
  // ==========================================================================

  wire       advance;
  wire       load;
  wire       start;
  wire [3:0] ready;
  wire [3:0] in_use;

  fxr_reasm u_reasm0 (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .flush       (flush),
    .write_data  (slice_words[127:0]),
    .write_valid (slice_words_valid[0]),
    .start_tag   (start_tag),
    .start_ring  (start_map[19:0]),
    .load        (load),
    .advance     (advance),
    .start       (start),
    .ready       (ready[0]),
    .in_use      (in_use[0]),
    .overflow    (reasm_overflow[0]),
    .slice_data  (slice0_data),
    .slice_valid (slice0_valid),
    .slice_start (slice0_start),
    .slice_fill  (slice0_fill)
  );

  fxr_reasm u_reasm1 (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .flush       (flush),
    .write_data  (slice_words[255:128]),
    .write_valid (slice_words_valid[1]),
    .start_tag   (start_tag),
    .start_ring  (start_map[39:20]),
    .load        (load),
    .advance     (advance),
    .start       (start),
    .ready       (ready[1]),
    .in_use      (in_use[1]),
    .overflow    (reasm_overflow[1]),
    .slice_data  (slice1_data),
    .slice_valid (slice1_valid),
    .slice_start (slice1_start),
    .slice_fill  (slice1_fill)
  );

  fxr_reasm u_reasm2 (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .flush       (flush),
    .write_data  (slice_words[383:256]),
    .write_valid (slice_words_valid[2]),
    .start_tag   (start_tag),
    .start_ring  (start_map[59:40]),
    .load        (load),
    .advance     (advance),
    .start       (start),
    .ready       (ready[2]),
    .in_use      (in_use[2]),
    .overflow    (reasm_overflow[2]),
    .slice_data  (slice2_data),
    .slice_valid (slice2_valid),
    .slice_start (slice2_start),
    .slice_fill  (slice2_fill)
  );

  fxr_reasm u_reasm3 (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .flush       (flush),
    .write_data  (slice_words[511:384]),
    .write_valid (slice_words_valid[3]),
    .start_tag   (start_tag),
    .start_ring  (start_map[79:60]),
    .load        (load),
    .advance     (advance),
    .start       (start),
    .ready       (ready[3]),
    .in_use      (in_use[3]),
    .overflow    (reasm_overflow[3]),
    .slice_data  (slice3_data),
    .slice_valid (slice3_valid),
    .slice_start (slice3_start),
    .slice_fill  (slice3_fill)
  );

  fxr_out_ctrl u_out_ctrl (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .flush        (flush),
    .ready        (ready),
    .in_use       (in_use),
    .start_tag    (start_tag),
    .start_commit (start_commit),
    .advance      (advance),
    .load         (load),
    .start        (start),
    .read_commit  (read_commit)
  );

  // ==========================================================================
  // Registers and counters
  // ==========================================================================

  wire         snapshot;
  wire [239:0] counter_values;

  fxr_regs u_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .commit_req     (commit_req),
    .commit_map     (commit_map),
    .commit_done    (commit_done),
    .st_lock        (st_lock),
    .st_instance    (st_instance),
    .in_service     (in_service),
    .running        (running),
    .map_valid      (map_valid),
    .commit_wait    (commit_wait),
    .active_map     (active_map),
    .snapshot       (snapshot),
    .counter_values (counter_values)
  );

  fxr_stats u_stats (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .snapshot       (snapshot),
    .lock_lost      (st_lock_lost),
    .am_error       (st_am_error),
    .st_lock        (st_lock),
    .st_instance    (st_instance),
    .skew_ovf       (skew_ovf),
    .reasm_ovf      (reasm_ovf),
    .align_err      (align_err),
    .counter_values (counter_values)
  );

endmodule
