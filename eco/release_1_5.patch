diff -ruN a/rtl/top/fxr_deskew.v b/rtl/top/fxr_deskew.v
--- a/rtl/top/fxr_deskew.v
+++ b/rtl/top/fxr_deskew.v
@@ -84,15 +84,20 @@
 
   // A write into a full buffer is dropped, because it would land on the
   // address of the oldest unread word. While the output is stopped the
-  // buffer lets go of its start instead.
+  // buffer lets go of its start instead, and so it does in Sync while the
+  // start that it holds was taken before Sync: the other buffers' starts
+  // may then have no partner in this one that any skew could bring. A
+  // buffer that fills holding a start taken in Sync, or while the words
+  // are distributed, overflows.
+  reg  start_in_sync;
   wire blocked    = pk_valid & ~clear & full;
-  wire drop_start = blocked & ~active;
+  wire drop_start = blocked & (~active | (~distribute & ~start_in_sync));
 
   always @(posedge clk) begin
     if (rst) begin
       overflow <= 1'b0;
     end else begin
-      overflow <= blocked & active;
+      overflow <= blocked & active & ~drop_start;
     end
   end
 
@@ -133,11 +138,13 @@
 
   always @(posedge clk) begin
     if (rst | clear) begin
-      start_held <= 1'b0;
+      start_held    <= 1'b0;
+      start_in_sync <= 1'b0;
     end else if (~distribute & even_start) begin
-      start_held <= 1'b1;
+      start_held    <= 1'b1;
+      start_in_sync <= active;
     end else if (drop_start) begin
-      start_held <= 1'b0;
+      start_held    <= 1'b0;
     end
   end
 
diff -ruN a/rtl/top/fxr_regs.v b/rtl/top/fxr_regs.v
--- a/rtl/top/fxr_regs.v
+++ b/rtl/top/fxr_regs.v
@@ -517,17 +517,19 @@
       lock_lost_seen <= 1'b1;
   end
 
+  // The answer is loaded only when the core takes a request, and a core
+  // reset leaves it alone: the bus side copies it once it sees the
+  // acknowledge, which may be after the core has entered reset. The next
+  // request, and so the next load, comes only after the copy.
   fxr_clock_gate u_core_read_gate (
     .clk         (core_clk),
-    .enable      (core_rst | register_take),
+    .enable      (register_take),
     .test_enable (scan_en),
     .gated_clk   (core_read_clk)
   );
 
   always @(posedge core_read_clk) begin
-    if (core_rst) begin
-      core_read_data <= 20'd0;
-    end else if (register_take) begin
+    if (register_take) begin
       core_read_data <= core_value;
     end
   end
diff -ruN a/tb/fxr_tb_runs.svh b/tb/fxr_tb_runs.svh
--- a/tb/fxr_tb_runs.svh
+++ b/tb/fxr_tb_runs.svh
@@ -355,7 +355,9 @@
 endtask
 
 // ----------------------------------------------------------------------------
-// Commit swept across the multiframe boundary, one position a multiframe
+// Commit swept across the multiframe boundary, one position a multiframe.
+// The mapsweep run then sweeps a commit across lane 0's buffer filling with
+// lane 0 ahead (run_skew_start).
 // ----------------------------------------------------------------------------
 
 task automatic run_mapsweep();
@@ -783,7 +785,8 @@
 endtask
 
 // ----------------------------------------------------------------------------
-// Core reset alone in mid-traffic
+// Core reset alone in mid-traffic. The core_reset run then sweeps a core
+// reset across the answer to a core register read (run_read_reset).
 // ----------------------------------------------------------------------------
 
 task automatic run_core_reset();
@@ -1240,19 +1243,213 @@
 endtask
 
 // ----------------------------------------------------------------------------
+// Lane 0 ahead of the others while the active map is invalid
+// ----------------------------------------------------------------------------
+
+// A packed word takes 0.8 lane words at 400G away from the frame header
+localparam real PACKED_WORD_NS = 1.506 * 0.8;
+
+localparam int SKEW_COMMIT_WORDS [4] = '{132, 150, 168, 186};
+
+// Every lane moves to the same place in its stream, 100 words before the AM
+// of even frame 'frame', with lanes 1 to 3 behind lane 0 by the words sent
+// in lead_ns. The hunt then finds that AM and locks on the next, a whole
+// frame before the even frame start that follows.
+task automatic skew_seek(input int frame, input real lead_ns);
+  int behind;
+  behind = int'(lead_ns / 1.506);
+  for (int g = 0; g < 4; g++)
+    lane_seek(g, am_position(frame) - 100 - ((g == 0) ? 0 : behind));
+endtask
+
+// Core reset at its minimum length, with the streams moved inside it
+task automatic skew_core_reset(input int frame, input real lead_ns);
+  sb_expect_stop(64);
+  sb_map_current = -1;
+  sb_map_next    = -1;
+  @(negedge core_clk);
+  core_rst_n = 1'b0;
+  skew_seek(frame, lead_ns);
+  repeat (16) @(negedge core_clk);
+  core_rst_n = 1'b1;
+  wait_core_ready("skew start");
+endtask
+
+// Capture time of lane 0's packed word 0 of even frame 'frame'
+task automatic wait_lane0_start(input int frame, output real start_ns);
+  int slot;
+  slot = (frame / 2) % 64;
+  sof_capture_ns[0][slot] = -1.0;
+  wait_lane_pos(0, am_position(frame) + HEADER_WORDS + 2, 2.0 * frame_ns(80));
+  start_ns = sof_capture_ns[0][slot];
+  if (start_ns < 0.0)
+    fail($sformatf("lane 0 start of frame %0d not seen", frame));
+endtask
+
+task automatic run_skew_start();
+  counters_t   expected;
+  logic [31:0] data;
+  int          resp;
+  int          frame;
+  int          first_log;
+  real         start_ns;
+  real         commit_ns;
+  real         taken_words;
+  watchdog_ns = $realtime + 150000.0;
+  bring_up(MAP_FULL80);
+
+  // One lane frequency, so the lead stays as set
+  for (int g = 0; g < 4; g++) begin
+    set_lane_ppm(g, -30);
+    lane_rate[g]    = 80;
+    lane_pattern[g] = PATTERN_REGULAR;
+    lane_delay[g]   = 16 * ((DELAY_GROUP[g] + 9 + bench_seed % 10) % 10) + draw(160) % 16;
+    lane_mode[g]    = SEND_ON;
+  end
+
+  // Skew beyond the buffer, with the map valid, is counted
+  frame = 0;
+  skew_seek(frame, 200.0);
+  wait_status(32'h0000_00FF, 32'h0000_00FF, 2.0 * frame_ns(80), "lanes in service, lane 0 200 ns ahead");
+  wait_lane0_start(frame + 2, start_ns);
+  wait_lane_pos(0, am_position(frame + 2) + 400, 1000.0);
+  expected = counters_zero();
+  expected.skew_ovf  = -1;
+  expected.align_err = -1;
+  check_counters(expected, "skew beyond the buffer");
+  bus_read(REG_SKEW_OVF, data);
+  note($sformatf("lane 0 200 ns ahead: SKEW_OVF %0d", data));
+  if (data < 1)
+    fail("lane 0 200 ns ahead: no skew overflow counted");
+  frame = frame + 4;
+  skew_core_reset(frame, 80.0);
+
+  // Lane 0 fills its buffer while the output is stopped, then the commit
+  // makes the map valid with the other three starts held. Their buffers
+  // fill in Sync, which is no skew overflow, and the output starts at the
+  // next multiframe.
+  for (int step = 0; step < 4; step++) begin
+    wait_status(32'h0003_00FF, 32'h0000_00FF, 2.0 * frame_ns(80), "lanes in service, map invalid");
+    wait_lane0_start(frame + 2, start_ns);
+    commit_ns = start_ns + SKEW_COMMIT_WORDS[step] * PACKED_WORD_NS - 1.25;
+    if (commit_ns > $realtime)
+      #(commit_ns - $realtime);
+    @(negedge hclk);
+    taken_words    = ($realtime + real'(hclk_period_fs) / 2.0e6 - start_ns) / PACKED_WORD_NS;
+    first_log      = log_count;
+    sb_map_current = MAP_FULL80;
+    bus_transfer(1'b1, REG_COMMIT, 32'h1, 3'd2, data, resp, 1'b1);
+    check_resp("COMMIT after lane 0's buffer is full", resp, RESP_OKAY);
+    wait_commit_done("skew start", 2000);
+    bus_expect(REG_STATUS, 32'h1 << STATUS_MAP_VALID, 32'h1 << STATUS_MAP_VALID, "map valid after the commit");
+
+    wait_output_mf(frame / 2 + 2, 2.0 * frame_ns(80) + 2000.0, "skew start");
+    if (first_log < log_count && log_mf[first_log] != frame / 2 + 2)
+      fail($sformatf("skew start: first multiframe after the commit is %0d, %0d expected",
+                     log_mf[first_log], frame / 2 + 2));
+    wait_ns(300.0);
+    bus_expect(REG_STATUS, 32'h0007_FFFF, status_running(), "STATUS after a start with lane 0 ahead");
+    check_counters(counters_zero(), $sformatf("commit %0.1f words after lane 0's start", taken_words));
+    note($sformatf("skew start: COMMIT %0.1f words after lane 0's start, output from multiframe %0d",
+                   taken_words, sb_mf));
+    if (step < 3) begin
+      frame = frame + 6;
+      skew_core_reset(frame, 80.0);
+    end
+  end
+endtask
+
+// ----------------------------------------------------------------------------
+// Core register read met by a core reset
+// ----------------------------------------------------------------------------
+
+// The reset falls from 0.05 to 13.95 ns after the edge that takes the read's
+// address phase, across the core's take of the request and its answer
+localparam int READ_RESET_STEPS = 140;
+
+task automatic run_read_reset();
+  logic [31:0] data;
+  logic [31:0] expected;
+  int          resp;
+  int          okay;
+  int          error;
+  watchdog_ns = $realtime + 100000.0;
+  bring_up(MAP_FULL80);
+  expected = {12'd0, map_slice(MAP_FULL80, 0)};
+  okay     = 0;
+  error    = 0;
+
+  for (int step = 0; step < READ_RESET_STEPS; step++) begin
+    fork
+      begin
+        bus_transfer(1'b0, REG_ACTIVE, '0, 3'd2, data, resp);
+      end
+      begin
+        @(negedge hclk);
+        @(posedge hclk);
+        #(0.05 + 0.1 * step);
+        core_rst_n = 1'b0;
+        repeat (16) @(posedge core_clk);
+        @(negedge core_clk);
+        core_rst_n = 1'b1;
+      end
+    join
+    if (resp == RESP_OKAY) begin
+      okay = okay + 1;
+      if (data !== expected)
+        fail($sformatf("ACTIVE0 read with a core reset %0.2f ns after its address phase: OKAY with 0x%08h, 0x%08h expected",
+                       0.05 + 0.1 * step, data, expected));
+    end else begin
+      error = error + 1;
+      if (data !== 32'h0)
+        fail($sformatf("ACTIVE0 read with a core reset %0.2f ns after its address phase: ERROR with hrdata 0x%08h",
+                       0.05 + 0.1 * step, data));
+    end
+
+    // The core reset invalidates the map
+    wait_core_ready("read against a core reset");
+    bus_expect(REG_STATUS, 32'h1 << STATUS_MAP_VALID, 32'h0, "map invalid after the core reset");
+    bus_write(REG_COMMIT, 32'h1);
+    wait_commit_done("recommit after the core reset", 2000);
+    bus_expect(REG_STATUS, 32'h1 << STATUS_MAP_VALID, 32'h1 << STATUS_MAP_VALID, "map valid after the recommit");
+  end
+  note($sformatf("ACTIVE0 reads against a core reset: %0d OKAY, %0d ERROR", okay, error));
+  if (okay == 0 || error == 0)
+    fail("the reset sweep did not reach both outcomes");
+  bus_expect(REG_ACTIVE, 32'hFFFF_FFFF, expected, "ACTIVE0 after the sweep");
+  check_counters(counters_zero(), "counters after the sweep");
+endtask
+
+// ----------------------------------------------------------------------------
 // Dispatch and end
 // ----------------------------------------------------------------------------
 
+// Every reset asserted, the lanes' sources and the scoreboard as at the
+// start of a run, so that a second case follows in the same run from its
+// own bring-up
+task automatic restart_all();
+  sb_on = 1'b0;
+  for (int g = 0; g < 4; g++) begin
+    lrst_n[g] = 1'b0;
+    lane_reset_source(g);
+  end
+  core_rst_n = 1'b0;
+  hresetn    = 1'b0;
+  bus_idle();
+  sb_reset();
+  repeat (32) @(negedge core_clk);
+endtask
+
 task automatic run_test();
   case (test_name)
     "workload":    run_workload();
     "rate200":     run_rate(40, MAP_SPREAD40);
     "rate300":     run_rate(60, MAP_SPREAD60);
     "mapchange":   run_mapchange();
-    "mapsweep":    run_mapsweep();
+    "mapsweep":    begin run_mapsweep(); restart_all(); run_skew_start(); end
     "lock":        run_lock();
     "lane_reset":  run_lane_reset();
-    "core_reset":  run_core_reset();
+    "core_reset":  begin run_core_reset(); restart_all(); run_read_reset(); end
     "bus_reset":   run_bus_reset();
     "min_reset":   run_min_reset();
     "idle":        run_idle();
