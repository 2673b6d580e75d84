// ============================================================================
// reset_check_top.sv : top-level control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module reset_check_top;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam real    CORE_PERIOD  = 1.0;
  localparam real    BUS_PERIOD   = 2.5;
  localparam integer RESET_EDGES  = 16;
  localparam integer BUS_EDGES    = 8;
  localparam integer WATCH_CYCLES = 3000;
  localparam integer CORE_SETTLE  = 6;
  localparam integer BUS_SETTLE   = 4;
  localparam integer REPORT_LIMIT = 20;

  // Lane clocks a picosecond apart in period
  localparam real LANE_PERIOD [4] = '{1.506, 1.505, 1.507, 1.506};

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hclk       = 1'b0;
  logic         hresetn    = 1'b0;
  logic [3:0]   lclk       = 4'd0;
  logic [3:0]   lrst_n     = 4'd0;
  wire  [127:0] slice_data  [4];
  wire  [3:0]   slice_valid;
  wire  [3:0]   slice_start;
  wire  [3:0]   slice_fill;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;
  wire  [19:0]  scan_out;

  // Idle lanes, quiet bus, functional mode
  fxr_top dut (
    .lclk0        (lclk[0]),
    .lrst0_n      (lrst_n[0]),
    .lane0_data   (160'd0),
    .lane0_valid  (1'b0),
    .lclk1        (lclk[1]),
    .lrst1_n      (lrst_n[1]),
    .lane1_data   (160'd0),
    .lane1_valid  (1'b0),
    .lclk2        (lclk[2]),
    .lrst2_n      (lrst_n[2]),
    .lane2_data   (160'd0),
    .lane2_valid  (1'b0),
    .lclk3        (lclk[3]),
    .lrst3_n      (lrst_n[3]),
    .lane3_data   (160'd0),
    .lane3_valid  (1'b0),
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
    .hsel         (1'b0),
    .haddr        (12'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd2),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (20'd0),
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
    #(fraction(BUS_PERIOD));
    forever #(BUS_PERIOD / 2.0) hclk = ~hclk;
  end

  for (genvar lane = 0; lane < 4; lane = lane + 1) begin : lane_clock
    initial begin
      #(fraction(LANE_PERIOD[lane]));
      forever #(LANE_PERIOD[lane] / 2.0) lclk[lane] = ~lclk[lane];
    end
  end

  // ==========================================================================
  // Resets at their minimum length
  // ==========================================================================
  integer released = 0;

  initial begin
    repeat (RESET_EDGES) @(posedge core_clk);
    #(fraction(CORE_PERIOD)) core_rst_n = 1'b1;
    released = released + 1;
  end

  // The fabric releases the bus reset just after a clock edge
  initial begin
    repeat (BUS_EDGES) @(posedge hclk);
    #0.1 hresetn = 1'b1;
    released = released + 1;
  end

  for (genvar lane = 0; lane < 4; lane = lane + 1) begin : lane_reset
    initial begin
      fork
        repeat (RESET_EDGES) @(posedge lclk[lane]);
        repeat (RESET_EDGES) @(posedge core_clk);
      join
      #(fraction(LANE_PERIOD[lane])) lrst_n[lane] = 1'b1;
      released = released + 1;
    end
  end

  // ==========================================================================
  // Check
  // ==========================================================================
  integer unknowns = 0;
  integer cycles   = 0;

  task automatic report(input string name, input logic [3:0] value);
    if ($isunknown(value)) begin
      unknowns = unknowns + 1;
      if (unknowns <= REPORT_LIMIT)
        $display("RESET CHECK X: %s = %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // Checked from the point where each reset has passed its synchronizer
  integer core_edges = 0;
  integer bus_edges  = 0;

  always @(negedge core_clk) begin
    core_edges = core_edges + 1;
    if (core_edges > CORE_SETTLE) begin
      report("slice_valid[3:0]", slice_valid);
      report("slice_start[3:0]", slice_start);
      report("slice_fill[3:0]", slice_fill);
    end
    if (released == 6)
      cycles = cycles + 1;
  end

  always @(negedge hclk) begin
    bus_edges = bus_edges + 1;
    if (bus_edges > BUS_SETTLE) begin
      report("hreadyout", {3'd0, hreadyout});
      report("hresp", {3'd0, hresp});
    end
  end

  initial begin
    wait (released == 6);
    wait (cycles == WATCH_CYCLES);
    if (unknowns != 0)
      $display("RESET CHECK FAIL fxr_top: %0d unknown output samples in %0d cycles", unknowns, cycles);
    else
      $display("RESET CHECK PASS fxr_top: %0d cycles", cycles);
    $finish;
  end

endmodule
