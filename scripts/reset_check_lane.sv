// ============================================================================
// reset_check_lane.sv : lane partition outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module reset_check_lane;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam real    CORE_PERIOD  = 1.0;
  localparam real    LANE_PERIOD  = 1.506;
  localparam integer RESET_EDGES  = 16;
  localparam integer WATCH_CYCLES = 2000;
  localparam integer CORE_SETTLE  = 6;
  localparam integer REPORT_LIMIT = 20;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         lclk       = 1'b0;
  logic         lrst_n     = 1'b0;
  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  wire  [127:0] pk_data;
  wire          pk_valid;
  wire          pk_sof;
  wire          pk_odd;
  wire          st_lock;
  wire  [1:0]   st_instance;
  wire          st_am_error;
  wire          st_lock_lost;
  wire  [3:0]   scan_out;

  // Idle lane, functional mode
  fxr_lane dut (
    .lclk         (lclk),
    .lrst_n       (lrst_n),
    .lane_data    (160'd0),
    .lane_valid   (1'b0),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .pk_data      (pk_data),
    .pk_valid     (pk_valid),
    .pk_sof       (pk_sof),
    .pk_odd       (pk_odd),
    .st_lock      (st_lock),
    .st_instance  (st_instance),
    .st_am_error  (st_am_error),
    .st_lock_lost (st_lock_lost),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Phases and release points follow the simulator's seed
  function automatic real fraction(input real span);
    return span * real'($urandom % 1000) / 1000.0;
  endfunction

  initial begin
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(fraction(LANE_PERIOD));
    forever #(LANE_PERIOD / 2.0) lclk = ~lclk;
  end

  // ==========================================================================
  // Resets at their minimum length
  // ==========================================================================
  bit released = 1'b0;

  initial begin
    fork
      begin
        repeat (RESET_EDGES) @(posedge core_clk);
        #(fraction(CORE_PERIOD)) core_rst_n = 1'b1;
      end
      begin
        fork
          repeat (RESET_EDGES) @(posedge lclk);
          repeat (RESET_EDGES) @(posedge core_clk);
        join
        #(fraction(LANE_PERIOD)) lrst_n = 1'b1;
      end
    join
    released = 1'b1;
  end

  // ==========================================================================
  // Check
  // ==========================================================================
  integer unknowns = 0;
  integer cycles   = 0;

  task automatic report(input string name, input logic [1:0] value);
    if ($isunknown(value)) begin
      unknowns = unknowns + 1;
      if (unknowns <= REPORT_LIMIT)
        $display("RESET CHECK X: %s = %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // Checked from the point where the core reset has passed its synchronizer
  integer core_edges = 0;

  always @(negedge core_clk) begin
    core_edges = core_edges + 1;
    if (core_edges > CORE_SETTLE) begin
      report("pk_valid", {1'b0, pk_valid});
      report("pk_sof", {1'b0, pk_sof});
      report("st_lock", {1'b0, st_lock});
      report("st_instance", st_instance);
      report("st_am_error", {1'b0, st_am_error});
      report("st_lock_lost", {1'b0, st_lock_lost});
    end
    if (released)
      cycles = cycles + 1;
  end

  initial begin
    wait (released);
    wait (cycles == WATCH_CYCLES);
    if (unknowns != 0)
      $display("RESET CHECK FAIL fxr_lane: %0d unknown output samples in %0d cycles", unknowns, cycles);
    else
      $display("RESET CHECK PASS fxr_lane: %0d cycles", cycles);
    $finish;
  end

endmodule
