// ============================================================================
// fxr_stats.v : saturating error counters with snapshot copy
// ============================================================================

module fxr_stats (
  input  wire         core_clk,
  input  wire         core_rst,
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
  // Counters
  // ==========================================================================

  // A snapshot restarts the live count with the event of its own cycle, so
  // that event falls into the new interval
  genvar counter;
  generate
    for (counter = 0; counter < 15; counter = counter + 1) begin : g_counter
      reg [15:0] live;
      reg [15:0] held;

      always @(posedge core_clk) begin
        if (core_rst) begin
          live <= 16'd0;
          held <= 16'd0;
        end else if (snapshot) begin
          live <= {15'd0, events[counter]};
          held <= live;
        end else if (events[counter] & (live != 16'hFFFF)) begin
          live <= live + 16'd1;
        end
      end

      assign counter_values[16*counter +: 16] = held;
    end
  endgenerate

endmodule
