// ============================================================================
// fxr_stats.v : saturating error counters with snapshot copy
// ============================================================================

module fxr_stats (
  input  wire         core_clk,
  input  wire         core_rst,
  input  wire         scan_en,
  input  wire         snapshot,
  input  wire [3:0]   lock_lost,
  input  wire [3:0]   am_error,
  input  wire [3:0]   st_lock,
  input  wire [7:0]   st_instance,
  input  wire         skew_ovf,
  input  wire         reasm_ovf,
  input  wire         align_err,
  output wire [239:0] counter_values
);

  // ==========================================================================
  // Events
  // ==========================================================================

  reg  [3:0]  lock_previous;
  wire [3:0]  mismatch;
  wire [14:0] events;

  always @(posedge core_clk) begin
    if (core_rst)
      lock_previous <= 4'd0;
    else
      lock_previous <= st_lock;
  end

  // Lane locked to another instance than its own
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_mismatch
      assign mismatch[lane] = st_lock[lane] & ~lock_previous[lane] & (st_instance[2*lane +: 2] != lane);
    end
  endgenerate

  assign events = {align_err, reasm_ovf, skew_ovf, mismatch, am_error, lock_lost};

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // The counters move only on an event, a snapshot or the reset, so both
  // banks sit behind gates that stay shut while the block is idle
  wire live_clk;
  wire held_clk;

  fxr_clock_gate u_live_gate (
    .clk         (core_clk),
    .enable      (core_rst | snapshot | (|events)),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  fxr_clock_gate u_held_gate (
    .clk         (core_clk),
    .enable      (core_rst | snapshot),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A snapshot restarts the live count with the event of its own cycle, so
  // that event falls into the new interval
  genvar counter;
  generate
    for (counter = 0; counter < 15; counter = counter + 1) begin : g_counter
      reg [15:0] live;
      reg [15:0] held;

      always @(posedge live_clk) begin
        if (core_rst)
          live <= 16'd0;
        else if (snapshot)
          live <= {15'd0, events[counter]};
        else if (events[counter] & (live != 16'hFFFF))
          live <= live + 16'd1;
      end

      always @(posedge held_clk) begin
        if (core_rst)
          held <= 16'd0;
        else if (snapshot)
          held <= live;
      end

      assign counter_values[16*counter +: 16] = held;
    end
  endgenerate

endmodule
