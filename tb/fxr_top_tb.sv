// ============================================================================
// fxr_top_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module fxr_top_tb;

  // ==========================================================================
  // Messages
  // ==========================================================================

  string test_name;
  int    errors;
  real   watchdog_ns;

  task automatic fail(input string what);
    errors = errors + 1;
    $display("BENCH ERROR %0.3f ns test=%s: %s", $realtime, test_name, what);
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors, stopped", errors);
      $finish;
    end
  endtask

  task automatic note(input string what);
    $display("%0.3f ns: %s", $realtime, what);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    core_period_ns;
  longint core_period_fs;
  longint lane_period_fs [4];
  longint hclk_period_fs;
  bit     lane_run [4];
  bit     core_clk;
  bit     hclk;
  bit     lclk [4];

  fxr_tb_clock u_core_clock (
    .run       (1'b1),
    .period_fs (core_period_fs),
    .phase_fs  (longint'(300000)),
    .clk       (core_clk)
  );

  fxr_tb_clock u_bus_clock (
    .run       (1'b1),
    .period_fs (hclk_period_fs),
    .phase_fs  (longint'(700000)),
    .clk       (hclk)
  );

  for (genvar g = 0; g < 4; g++) begin : gen_lane
    fxr_tb_clock u_lane_clock (
      .run       (lane_run[g]),
      .period_fs (lane_period_fs[g]),
      .phase_fs  (longint'(100000 + 250000 * g)),
      .clk       (lclk[g])
    );
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_rst_n;
  logic         lrst_n [4];
  logic         hresetn;
  logic         scan_mode;
  logic [127:0] slice_data  [4];
  logic         slice_valid [4];
  logic         slice_start [4];
  logic         slice_fill  [4];
  wire  [19:0]  scan_out;

  `include "fxr_tb_stream.svh"
  `include "fxr_tb_bus.svh"
  `include "fxr_tb_score.svh"

  fxr_top dut (
    .lclk0        (lclk[0]),
    .lrst0_n      (lrst_n[0]),
    .lane0_data   (lane_data[0]),
    .lane0_valid  (lane_valid[0]),
    .lclk1        (lclk[1]),
    .lrst1_n      (lrst_n[1]),
    .lane1_data   (lane_data[1]),
    .lane1_valid  (lane_valid[1]),
    .lclk2        (lclk[2]),
    .lrst2_n      (lrst_n[2]),
    .lane2_data   (lane_data[2]),
    .lane2_valid  (lane_valid[2]),
    .lclk3        (lclk[3]),
    .lrst3_n      (lrst_n[3]),
    .lane3_data   (lane_data[3]),
    .lane3_valid  (lane_valid[3]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .slice0_data  (slice_data[0]),
    .slice0_valid (slice_valid[0]),
    .slice0_start (slice_start[0]),
    .slice0_fill  (slice_fill[0]),
    .slice1_data  (slice_data[1]),
    .slice1_valid (slice_valid[1]),
    .slice1_start (slice_start[1]),
    .slice1_fill  (slice_fill[1]),
    .slice2_data  (slice_data[2]),
    .slice2_valid (slice_valid[2]),
    .slice2_start (slice_start[2]),
    .slice2_fill  (slice_fill[2]),
    .slice3_data  (slice_data[3]),
    .slice3_valid (slice_valid[3]),
    .slice3_start (slice_start[3]),
    .slice3_fill  (slice_fill[3]),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .scan_en      (1'b0),
    .scan_mode    (scan_mode),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Lane sources and output sampling
  // ==========================================================================

  real lane_rise_ns [4];

  for (genvar g = 0; g < 4; g++) begin : gen_source
    always @(negedge lclk[g])
      lane_step(g, real'(lane_period_fs[g]) / 2.0e6);
    always @(posedge lclk[g])
      lane_rise_ns[g] = $realtime;
  end

  always @(negedge core_clk)
    if (sb_on)
      sb_sample('{slice_data[0], slice_data[1], slice_data[2], slice_data[3]},
                {slice_valid[3], slice_valid[2], slice_valid[1], slice_valid[0]},
                {slice_start[3], slice_start[2], slice_start[1], slice_start[0]},
                {slice_fill[3], slice_fill[2], slice_fill[1], slice_fill[0]});

  int unsigned bench_random;
  int          bench_seed;

  `include "fxr_tb_runs.svh"

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;
    errors = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace_status  = $test$plusargs("trace");
    traced_status = '0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    bench_seed     = seed;
    bench_random   = 32'h9E37_79B9 ^ 32'(seed * 7919);
    core_period_fs = longint'(core_period_ns * 1.0e6 + 0.5);
    hclk_period_fs = 2500000;
    for (int g = 0; g < 4; g++) begin
      lane_run[g]       = 1'b1;
      lane_period_fs[g] = 1506000;
      lrst_n[g]         = 1'b0;
      lane_reset_source(g);
    end
    core_rst_n  = 1'b0;
    hresetn     = 1'b0;
    scan_mode   = 1'b0;
    watchdog_ns = 200000.0;
    bus_idle();
    sb_reset();
    bus_transfers   = 0;
    bus_errors_seen = 0;
    bus_max_waits   = 0;

    // The last entry of each table keeps a marker if its file is missing or short
    map_table[MAPS - 1] = {80{1'b1}};
    schedule_table[ACCEPTED_MAPS * SCHEDULE_CYCLES - 1] = {72{1'b1}};
    digest_table[ACCEPTED_MAPS * DIGEST_MULTIFRAMES - 1] = {32{1'b1}};
    lane_table[LANE_RECORDS * (LANE_RECORD_WORDS + 1) - 1] = {160{1'b1}};
    $readmemh("tests/cases/maps.hex", map_table);
    $readmemh("tests/cases/schedule.hex", schedule_table);
    $readmemh("tests/cases/digests.hex", digest_table);
    $readmemh("tests/cases/lane_words.hex", lane_table);
    if (map_table[MAPS - 1] === {80{1'b1}} || schedule_table[ACCEPTED_MAPS * SCHEDULE_CYCLES - 1] === {72{1'b1}}
        || digest_table[ACCEPTED_MAPS * DIGEST_MULTIFRAMES - 1] === {32{1'b1}}
        || lane_table[LANE_RECORDS * (LANE_RECORD_WORDS + 1) - 1] === {160{1'b1}})
      fail("a model file under tests/cases is missing or short");
    sb_self_check();

    note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns));
    run_test();
    finish_test();
  end

  // Watchdog
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

endmodule
