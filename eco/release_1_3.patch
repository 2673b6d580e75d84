diff --git a/design.json b/design.json
index eed6401..44a5c90 100644
--- a/design.json
+++ b/design.json
@@ -111,7 +111,8 @@
       "core_reset": "+test=core_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
       "bus_reset": "+test=bus_reset +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
       "min_reset": "+test=min_reset +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
-      "idle": "+test=idle +seed=11"
+      "idle": "+test=idle +seed=11",
+      "lost": "+test=lost +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
     }
   },
   "spec": "doc/plan.rst",
diff --git a/model/fxr_model.py b/model/fxr_model.py
index 7a7e0b8..836c2e9 100644
--- a/model/fxr_model.py
+++ b/model/fxr_model.py
@@ -20,7 +20,7 @@ MULTIFRAME_WORDS = 2 * INSTANCES * PACKED_WORDS
 SIGNATURE = 0x3AC5F62897
 SIGNATURE_BITS = 40
 LOSS_TIMEOUT_CYCLES = 8192
-AM_ERRORS_TO_LOSE = 3
+AM_ERRORS_TO_LOSE = 4
 
 LANE_MASK = (1 << LANE_BITS) - 1
 WORD_MASK = (1 << WORD_BITS) - 1
@@ -386,3 +386,31 @@ def digest_of_output(cycles):
             total = (total + fold * (2 * item + 1)) & MASK32
             item += 1
     return total
+
+
+# ----------------------------------------------------------------------------
+# Registers
+# ----------------------------------------------------------------------------
+
+ID_VALUE = 0x46585202
+STATUS_LOST = 19
+
+
+class LostFlag:
+    """STATUS.LOST, stepped once a core cycle.
+
+    A snapshot restarts the flag with the losses of its own cycle, as it
+    restarts the counters, so a loss in that cycle leaves it set.
+    """
+
+    def __init__(self):
+        self.value = 0
+
+    def step(self, losses=0, snapshot=False, reset=False):
+        if reset:
+            self.value = 0
+        elif snapshot:
+            self.value = 1 if losses else 0
+        elif losses:
+            self.value = 1
+        return self.value
diff --git a/model/test_model.py b/model/test_model.py
index 3c98b8f..7f7c027 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -96,10 +96,32 @@ class Receiver(unittest.TestCase):
     def test_three_bad_ams(self):
         base = 2 * FIRST_MULTIFRAME
         override = {base + n: fm.am_word(2, base + n, signature=0x123) for n in (1, 2, 3)}
-        words = fm.lane_stream(2, start_position(), 7 * fm.FRAME_WORDS, 140, override)
+        words = fm.lane_stream(2, start_position(), 6 * fm.FRAME_WORDS, 140, override)
         receiver, packed = receive(words)
         kinds = [event[0] for event in receiver.events]
-        self.assertEqual(kinds, ["lock", "am_error", "am_error", "am_error", "lock_lost", "lock"])
+        self.assertEqual(kinds, ["lock", "am_error", "am_error", "am_error"])
+        self.assertTrue(receiver.locked)
+
+    def test_four_bad_ams(self):
+        base = 2 * FIRST_MULTIFRAME
+        override = {base + n: fm.am_word(2, base + n, signature=0x123) for n in (1, 2, 3, 4)}
+        words = fm.lane_stream(2, start_position(), 8 * fm.FRAME_WORDS, 140, override)
+        receiver, packed = receive(words)
+        kinds = [event[0] for event in receiver.events]
+        self.assertEqual(kinds, ["lock", "am_error", "am_error", "am_error", "am_error",
+                                 "lock_lost", "lock"])
+        self.assertEqual(receiver.events[5], ("lock_lost", "am_errors"))
+        self.assertTrue(receiver.locked)
+
+    def test_good_am_clears_errors(self):
+        # Three bad, one good, three bad: never four in a row
+        base = 2 * FIRST_MULTIFRAME
+        bad = (1, 2, 3, 5, 6, 7)
+        override = {base + n: fm.am_word(0, base + n) ^ (1 << 41) for n in bad}
+        words = fm.lane_stream(0, start_position(), 10 * fm.FRAME_WORDS, 21, override)
+        receiver, packed = receive(words)
+        kinds = [event[0] for event in receiver.events]
+        self.assertEqual(kinds, ["lock"] + ["am_error"] * 6)
         self.assertTrue(receiver.locked)
 
     def test_timeout(self):
@@ -110,6 +132,37 @@ class Receiver(unittest.TestCase):
         self.assertEqual(receiver.events[-1], ("lock_lost", "timeout"))
 
 
+class Registers(unittest.TestCase):
+
+    def test_id(self):
+        self.assertEqual(fm.ID_VALUE >> 8, 0x465852)
+        self.assertEqual(fm.ID_VALUE & 0xFF, 0x02)
+
+    def test_lost_set_and_held(self):
+        flag = fm.LostFlag()
+        self.assertEqual([flag.step() for _ in range(3)], [0, 0, 0])
+        self.assertEqual(flag.step(losses=0b0100), 1)
+        self.assertEqual([flag.step() for _ in range(3)], [1, 1, 1])
+
+    def test_lost_cleared_by_snapshot(self):
+        flag = fm.LostFlag()
+        flag.step(losses=0b0001)
+        self.assertEqual(flag.step(snapshot=True), 0)
+        self.assertEqual(flag.step(), 0)
+
+    def test_lost_in_the_clearing_cycle(self):
+        flag = fm.LostFlag()
+        flag.step(losses=0b0010)
+        self.assertEqual(flag.step(losses=0b1000, snapshot=True), 1)
+        self.assertEqual(flag.step(snapshot=True), 0)
+
+    def test_lost_cleared_by_reset(self):
+        flag = fm.LostFlag()
+        flag.step(losses=0b1111)
+        self.assertEqual(flag.step(losses=0b0001, reset=True), 0)
+        self.assertEqual(flag.step(), 0)
+
+
 class EndToEnd(unittest.TestCase):
 
     slot_map = (0xFFFFF, 0x0F0F0, 0x00000, 0xFFFFF)
diff --git a/rtl/lane/fxr_lane_lock.v b/rtl/lane/fxr_lane_lock.v
index 99d8fc0..5440088 100644
--- a/rtl/lane/fxr_lane_lock.v
+++ b/rtl/lane/fxr_lane_lock.v
@@ -82,7 +82,7 @@ module fxr_lane_lock (
   wire am_check   = locked_q & frame_start;
   wire am_ok      = head_signature & (head_instance == st_instance_q) & (head_parity != parity_q);
   wire am_error   = am_check & ~am_ok;
-  wire lose_am    = am_error & (errors_q == 2'd2);
+  wire lose_am    = am_error & (errors_q == 2'd3);
 
   // lane_down also covers a core reset
   wire drop       = lane_down | timeout | lose_am;
diff --git a/rtl/top/fxr_regs.v b/rtl/top/fxr_regs.v
index 2344e73..71ec349 100644
--- a/rtl/top/fxr_regs.v
+++ b/rtl/top/fxr_regs.v
@@ -23,6 +23,7 @@ module fxr_regs (
   output wire [79:0]  commit_map,
   input  wire         commit_done,
   input  wire [3:0]   st_lock,
+  input  wire [3:0]   st_lock_lost,
   input  wire [7:0]   st_instance,
   input  wire [3:0]   in_service,
   input  wire         running,
@@ -37,7 +38,8 @@ module fxr_regs (
   // Register map
   // ==========================================================================
 
-  localparam [31:0] ID_VALUE      = 32'h4658_5201;
+  // Bits 7:0 are the revision
+  localparam [31:0] ID_VALUE      = 32'h4658_5202;
   localparam [5:0]  WORD_ID       = 6'h00;
   localparam [5:0]  WORD_COMMIT   = 6'h01;
   localparam [3:0]  WORDS_MAP     = 4'h1;
@@ -472,6 +474,7 @@ module fxr_regs (
 
   reg  [19:0] core_value;
   reg         snapshot_pulse;
+  reg         lock_lost_seen;
   wire        core_read_clk;
   wire [79:0] active_shifted  = active_map >> (20 * request_word[1:0]);
   wire [239:0] counter_shifted = counter_values >> {request_word[3:0], 4'd0};
@@ -479,7 +482,7 @@ module fxr_regs (
 
   always @(*) begin
     if (request_word == WORD_STATUS)
-      core_value = {1'b0, commit_wait, map_valid, running, st_instance, st_lock, in_service};
+      core_value = {lock_lost_seen, commit_wait, map_valid, running, st_instance, st_lock, in_service};
     else if (request_word[5:2] == WORDS_ACTIVE)
       core_value = active_shifted[19:0];
     else if (request_word[5:4] == WORDS_COUNTER)
@@ -502,6 +505,18 @@ module fxr_regs (
     end
   end
 
+  // STATUS.LOST: set by a loss of lock on any lane and cleared by a
+  // SNAPSHOT write. Like the counters, a snapshot restarts it with the
+  // event of its own cycle, so a loss in the clearing cycle leaves it set.
+  always @(posedge core_clk) begin
+    if (core_rst)
+      lock_lost_seen <= 1'b0;
+    else if (snapshot_pulse)
+      lock_lost_seen <= |st_lock_lost;
+    else if (|st_lock_lost)
+      lock_lost_seen <= 1'b1;
+  end
+
   fxr_clock_gate u_core_read_gate (
     .clk         (core_clk),
     .enable      (core_rst | register_take),
diff --git a/rtl/top/fxr_top.v b/rtl/top/fxr_top.v
index 73e8462..6b95c1b 100644
--- a/rtl/top/fxr_top.v
+++ b/rtl/top/fxr_top.v
@@ -468,6 +468,7 @@ module fxr_top (
     .commit_map     (commit_map),
     .commit_done    (commit_done),
     .st_lock        (st_lock),
+    .st_lock_lost   (st_lock_lost),
     .st_instance    (st_instance),
     .in_service     (in_service),
     .running        (running),
diff --git a/tb/fxr_lane_tb.sv b/tb/fxr_lane_tb.sv
index c67acbf..d6ca3e0 100644
--- a/tb/fxr_lane_tb.sv
+++ b/tb/fxr_lane_tb.sv
@@ -18,6 +18,7 @@ module fxr_lane_tb;
   localparam integer SYNC_STAGES  = 2;
   localparam integer FRAME_SLOTS  = 256;
   localparam integer BURST_LIMIT  = 24;
+  localparam integer LOSS_ERRORS  = 4;
 
   // Checking windows, in core cycles
   localparam integer LOCK_LATENCY   = 64;
@@ -379,6 +380,8 @@ module fxr_lane_tb;
   integer  am_errors_expected = 0;
   integer  am_errors_seen     = 0;
   integer  bad_am_run         = 0;
+  bit      am_loss_armed      = 1'b0;
+  bit      am_loss_next       = 1'b0;
 
   integer  last_am_frame   = -1;
   realtime last_word_time  = 0.0;
@@ -411,9 +414,10 @@ module fxr_lane_tb;
           am_errors_expected = am_errors_expected + 1;
           am_error_until     = $realtime + LOCK_LATENCY * core_period;
           bad_am_run         = bad_am_run + 1;
-          if (bad_am_run == 3) begin
-            bad_am_run = 0;
-            arm_loss($realtime, $realtime + LOCK_LATENCY * core_period, "three AM errors in a row");
+          if (bad_am_run == LOSS_ERRORS) begin
+            bad_am_run    = 0;
+            am_loss_armed = 1'b1;
+            arm_loss($realtime, $realtime + LOCK_LATENCY * core_period, "four AM errors in a row");
             relock_earliest = $realtime + 0.001;
             relock_latest   = $realtime + 0.001;
           end
@@ -539,6 +543,8 @@ module fxr_lane_tb;
       am_errors_expected = am_errors_expected - am_errors_armed;
       loss_armed      = 1'b0;
       am_errors_armed = 0;
+      am_loss_armed   = 1'b0;
+      am_loss_next    = 1'b0;
       expect_frame    = -1;
       pulse_due       = 1'b0;
       fall_due        = 1'b0;
@@ -597,6 +603,15 @@ module fxr_lane_tb;
       if (!st_lock_lost && !was_lock_lost)
         pulse_due = 1'b1;
     end
+    // A loss on AM errors follows the error pulse of the last one by a cycle
+    if (am_loss_next && !st_lock_lost)
+      fail("st_lock_lost not in the cycle after the st_am_error of the fourth AM error");
+    if (st_lock_lost && am_loss_armed && !am_loss_next)
+      fail("st_lock_lost before the st_am_error of the fourth AM error");
+    if (st_lock_lost && am_loss_next)
+      am_loss_armed = 1'b0;
+    am_loss_next = st_am_error && am_loss_armed && am_errors_armed == 1;
+
     if (st_lock_lost) begin
       if (st_lock)
         fall_due = 1'b1;
@@ -816,21 +831,31 @@ module fxr_lane_tb;
     wait_words(1000);
   endtask
 
-  // Single faults of each kind, two in a row, then three in a row
+  // Single faults of each kind, two in a row and three in a row, which keep
+  // lock. A good AM clears the count, so three more after it keep lock too.
+  // Four in a row lose lock at the fourth.
   task automatic test_am_errors();
     stream_noise = 1'b1;
     power_up();
     wait_lock();
     wait_words(200);
     fault_plan = '{FAULT_INSTANCE, FAULT_NONE, FAULT_PARITY, FAULT_SIGNATURE, FAULT_NONE,
-                   FAULT_PARITY, FAULT_INSTANCE, FAULT_SIGNATURE};
+                   FAULT_PARITY, FAULT_INSTANCE, FAULT_SIGNATURE, FAULT_NONE,
+                   FAULT_SIGNATURE, FAULT_PARITY, FAULT_INSTANCE, FAULT_NONE};
+    while (fault_plan.size() > 0)
+      wait_frame_start();
+    wait_words(PACKED_WORDS + 100);
+    if (st_lock !== 1'b1 || losses_seen != 0)
+      fail("lock lost on three AM errors in a row");
+
+    fault_plan = '{FAULT_INSTANCE, FAULT_SIGNATURE, FAULT_PARITY, FAULT_SIGNATURE};
     while (fault_plan.size() > 0)
       wait_frame_start();
     wait_loss();
     wait_lock();
     wait_words(PACKED_WORDS + 100);
-    if (am_errors_seen != 6 || losses_seen != 1)
-      fail($sformatf("%0d AM errors and %0d losses, expected 6 and 1", am_errors_seen, losses_seen));
+    if (am_errors_seen != 13 || losses_seen != 1)
+      fail($sformatf("%0d AM errors and %0d losses, expected 13 and 1", am_errors_seen, losses_seen));
   endtask
 
   // A gap just under the idle limit keeps lock, one over it loses lock
diff --git a/tb/fxr_tb_bus.svh b/tb/fxr_tb_bus.svh
index 16523f7..5f24697 100644
--- a/tb/fxr_tb_bus.svh
+++ b/tb/fxr_tb_bus.svh
@@ -19,7 +19,7 @@ localparam logic [11:0] REG_SKEW_OVF  = 12'h0F0;
 localparam logic [11:0] REG_REASM_OVF = 12'h0F4;
 localparam logic [11:0] REG_ALIGN_ERR = 12'h0F8;
 
-localparam logic [31:0] ID_VALUE = 32'h4658_5201;
+localparam logic [31:0] ID_VALUE = 32'h4658_5202;
 
 localparam int COMMIT_PENDING    = 0;
 localparam int COMMIT_REFUSED    = 1;
@@ -29,6 +29,7 @@ localparam int COMMIT_CORE_READY = 3;
 localparam int STATUS_RUNNING     = 16;
 localparam int STATUS_MAP_VALID   = 17;
 localparam int STATUS_COMMIT_WAIT = 18;
+localparam int STATUS_LOST        = 19;
 
 localparam int RESP_OKAY  = 0;
 localparam int RESP_ERROR = 1;
diff --git a/tb/fxr_tb_runs.svh b/tb/fxr_tb_runs.svh
index 618dca1..7c69ec1 100644
--- a/tb/fxr_tb_runs.svh
+++ b/tb/fxr_tb_runs.svh
@@ -104,7 +104,7 @@ task automatic bring_up(input int m);
 
   bus_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reset");
   wait_core_ready("bring-up");
-  bus_expect(REG_STATUS, 32'h0007_00FF, 32'h0, "STATUS after reset");
+  bus_expect(REG_STATUS, 32'h000F_00FF, 32'h0, "STATUS after reset");
   bus_expect(REG_COMMIT, 32'h0000_7F07, 32'h0, "COMMIT after reset");
   check_counters(counters_zero(), "counters after reset");
 
@@ -444,20 +444,20 @@ task automatic run_mapsweep();
 endtask
 
 // ----------------------------------------------------------------------------
-// Lock: single bit AM errors, three bad AMs, a lane without valid
+// Lock: single bit AM errors, four bad AMs, a lane without valid
 // ----------------------------------------------------------------------------
 
 task automatic run_lock();
   counters_t expected;
   int        restart_mf;
-  watchdog_ns = 70000.0;
+  watchdog_ns = 85000.0;
   bring_up(MAP_FULL80);
 
   // Parity and instance bit errors in the odd AM of the first multiframe
   lane_add_fault(0, 2 * FIRST_MF + 1, 43'h1 << 42);
   lane_add_fault(3, 2 * FIRST_MF + 1, 43'h1 << 40);
-  // Three bad signatures in a row on lane 2
-  for (int f = 0; f < 3; f++)
+  // Four bad signatures in a row on lane 2
+  for (int f = 0; f < 4; f++)
     lane_add_fault(2, 2 * FIRST_MF + 2 + f, 43'h1 << (5 + 11 * f));
   start_traffic(80, PATTERN_REGULAR, 0.0);
 
@@ -469,29 +469,33 @@ task automatic run_lock();
   expected.am_error[2] = 1;
   expected.am_error[3] = 1;
   check_counters(expected, "single bit AM errors");
-  bus_expect(REG_STATUS, 32'h0007_FFFF, status_running(), "STATUS after single bit AM errors");
+  bus_expect(REG_STATUS, 32'h000F_FFFF, status_running(), "STATUS after single bit AM errors");
 
   // Lanes 0 and 1 drop their words for longer than 8,192 core cycles
   wait_lane_pos(1, am_position(2 * FIRST_MF + 2) + 500, frame_ns(80));
   lane_drop(4'b0011);
 
-  // Lane 2 loses lock at its third bad AM, then both relock
+  // Lane 2 keeps lock at its third bad AM and loses it at the fourth, then
+  // all relock
   wait_lane_pos(2, am_position(2 * FIRST_MF + 4) + 100, frame_ns(80));
   wait_ns(200.0);
-  bus_expect(REG_STATUS, 32'h1 << 6, 32'h0, "lane 2 lost after three bad AMs");
-  restart_mf = FIRST_MF + 3;
+  bus_expect(REG_STATUS, 32'h1 << 6, 32'h1 << 6, "lane 2 still locked after three bad AMs");
+  wait_lane_pos(2, am_position(2 * FIRST_MF + 5) + 100, frame_ns(80));
+  wait_ns(200.0);
+  bus_expect(REG_STATUS, 32'h1 << 6, 32'h0, "lane 2 lost after four bad AMs");
+  restart_mf = FIRST_MF + 4;
   wait_output_mf(restart_mf, 5.0 * frame_ns(80), "relock", 1);
   wait_ns(1000.0);
   expected = counters_zero();
   expected.lock_lost[0] = 1;
   expected.lock_lost[1] = 1;
   expected.lock_lost[2] = 1;
-  expected.am_error[2]  = 2;
+  expected.am_error[2]  = 3;
   expected.align_err    = -1;
   expected.skew_ovf     = -1;
   check_counters(expected, "after the relock");
   expect_skew_overflow("after lanes 0 and 1 time out");
-  bus_expect(REG_STATUS, 32'h0007_FFFF, status_running(), "STATUS after the relock");
+  bus_expect(REG_STATUS, 32'h000F_FFFF, status_running(), "STATUS after the relock");
 
   // Lanes 2 and 3 time out as well
   lane_drop(4'b1100);
@@ -501,6 +505,7 @@ task automatic run_lock();
   expected.skew_ovf     = -1;
   check_counters(expected, "after lanes 2 and 3 time out");
   expect_skew_overflow("after lanes 2 and 3 time out");
+  bus_expect(REG_STATUS, 32'h1 << STATUS_LOST, 32'h0, "LOST after the snapshot of the timeouts");
 endtask
 
 // While silent lanes are still locked the output is running, so the buffers
@@ -531,7 +536,8 @@ task automatic lane_drop(input logic [3:0] lanes);
   for (int g = 0; g < 4; g++)
     if (lanes[g])
       lane_mode[g] = SEND_ON;
-  bus_expect(REG_STATUS, lock_bits | (32'h1 << STATUS_RUNNING), 32'h0, "lock lost after the timeout");
+  bus_expect(REG_STATUS, lock_bits | (32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_LOST), 32'h1 << STATUS_LOST,
+             "lock lost after the timeout");
 endtask
 
 // ----------------------------------------------------------------------------
@@ -1069,10 +1075,170 @@ task automatic run_idle();
   $display("FIGURE idle_end_ns %0d", int'($realtime));
   if (sb_output_cycles != 0)
     fail("output cycles without lane data");
-  bus_expect(REG_STATUS, 32'h0007_00FF, 32'h1 << STATUS_MAP_VALID, "STATUS when idle");
+  bus_expect(REG_STATUS, 32'h000F_00FF, 32'h1 << STATUS_MAP_VALID, "STATUS when idle");
   check_counters(counters_zero(), "counters when idle");
 endtask
 
+// ----------------------------------------------------------------------------
+// STATUS.LOST: the clearing cycle, each lane alone, reads, core reset
+// ----------------------------------------------------------------------------
+
+localparam logic [31:0] LOST_BIT = 32'h1 << STATUS_LOST;
+
+// Offsets in core cycles, from the core edge before the SNAPSHOT write's
+// address phase to the lane reset, that lie before and after the snapshot's
+// own cycle
+localparam int CLEAR_OFFSET_LOW  = -3;
+localparam int CLEAR_OFFSET_HIGH = 13;
+
+real core_rise_ns;
+
+always @(posedge core_clk)
+  core_rise_ns = $realtime;
+
+task automatic run_lost();
+  counters_t   expected;
+  logic [31:0] lock_mask;
+  logic [31:0] lock_bits;
+  logic [31:0] data;
+  watchdog_ns = 50000.0;
+  bring_up(-1);
+
+  // A bus clock of exactly 2.5 core cycles keeps the write's edges in place
+  hclk_period_fs = 2500000;
+  start_traffic(80, PATTERN_REGULAR, 0.0);
+  wait_status(32'h0000_00F0, 32'h0000_00F0, 3.0 * frame_ns(80), "lock before the clearing trials");
+  bus_expect(REG_STATUS, LOST_BIT, 32'h0, "LOST after the first lock");
+  clearing_search();
+
+  wait_status(32'h0000_00F0, 32'h0000_00F0, 3.0 * frame_ns(80), "relock after the clearing trials");
+  bus_expect(REG_STATUS, LOST_BIT, 32'h0, "LOST after the relock");
+  for (int g = 0; g < 4; g++) begin
+    lane_reset_pulse(g);
+    wait_ns(100.0);
+
+    // Lanes reset before this one are still hunting
+    lock_mask = LOST_BIT;
+    lock_bits = LOST_BIT;
+    for (int h = g; h < 4; h++) begin
+      lock_mask[4 + h] = 1'b1;
+      lock_bits[4 + h] = (h != g);
+    end
+    bus_expect(REG_STATUS, lock_mask, lock_bits, $sformatf("LOST set by lane %0d alone", g));
+
+    // Reads, writes to other core registers and a bus reset leave it set
+    bus_read(REG_STATUS, data);
+    bus_read(REG_LOCK_LOST + 12'(4 * g), data);
+    bus_read(REG_SNAPSHOT, data, RESP_ANY);
+    bus_write(REG_STATUS, 32'hFFFF_FFFF, RESP_ANY);
+    bus_write(REG_LOCK_LOST + 12'(4 * g), 32'hFFFF_FFFF, RESP_ANY);
+    if (g == 1)
+      bus_reset_pulse(8);
+    bus_expect(REG_STATUS, LOST_BIT, LOST_BIT, $sformatf("LOST held after lane %0d, over reads and writes", g));
+
+    if (g < 3) begin
+      expected = counters_zero();
+      expected.lock_lost[g] = 1;
+      check_counters(expected, $sformatf("after lane %0d alone", g));
+      bus_expect(REG_STATUS, LOST_BIT, 32'h0, $sformatf("LOST cleared by a SNAPSHOT write after lane %0d", g));
+    end
+  end
+
+  // The last loss is cleared by a core reset, which itself sets nothing
+  core_reset_pulse();
+  wait_core_ready("core reset with LOST set");
+  bus_expect(REG_STATUS, LOST_BIT | 32'h0000_00F0, 32'h0, "LOST after a core reset");
+  check_counters(counters_zero(), "counters after the core reset");
+  wait_ns(1000.0);
+  bus_expect(REG_STATUS, LOST_BIT, 32'h0, "LOST while the lanes hunt after a core reset");
+endtask
+
+// Binary search over the reset offset, a lane for each trial, all of them
+// locked at the start. It ends on two neighbouring offsets: the last loss
+// that the snapshot counts in the old interval and the first in the new one,
+// which falls in the snapshot's own cycle.
+task automatic clearing_search();
+  int low;
+  int high;
+  int offset;
+  int lane;
+  bit fresh;
+  bit low_seen;
+  bit high_seen;
+  low       = CLEAR_OFFSET_LOW;
+  high      = CLEAR_OFFSET_HIGH;
+  low_seen  = 1'b0;
+  high_seen = 1'b0;
+  lane      = 0;
+  while (high - low > 1) begin
+    offset = low + (high - low) / 2;
+    clearing_trial(lane, offset, fresh);
+    if (fresh) begin
+      high      = offset;
+      high_seen = 1'b1;
+    end else begin
+      low      = offset;
+      low_seen = 1'b1;
+    end
+    lane = lane + 1;
+  end
+  if (!low_seen || !high_seen)
+    fail($sformatf("the snapshot's cycle lies outside reset offsets %0d to %0d", CLEAR_OFFSET_LOW, CLEAR_OFFSET_HIGH));
+  else
+    note($sformatf("a lane reset at offset %0d is counted before the snapshot, one at %0d in its cycle", low, high));
+endtask
+
+// The snapshot's count of the loss tells its interval, and LOST must agree
+task automatic clearing_trial(input int g, input int offset, output bit fresh);
+  logic [31:0] data;
+  logic [31:0] count;
+  int          resp;
+  real         phase;
+  int          tries;
+  bus_expect(REG_STATUS, LOST_BIT | (32'h1 << (4 + g)), 32'h1 << (4 + g),
+             $sformatf("lane %0d locked and LOST clear before a trial", g));
+
+  // Address phase 0.05 to 0.45 core cycles after a core edge
+  tries = 0;
+  forever begin
+    @(negedge hclk);
+    phase = $realtime + real'(hclk_period_fs) / 2.0e6 - core_rise_ns;
+    while (phase >= core_period_ns)
+      phase = phase - core_period_ns;
+    if (phase > 0.05 * core_period_ns && phase < 0.45 * core_period_ns)
+      break;
+    tries = tries + 1;
+    if (tries > 8) begin
+      fail("no bus clock edge in the first half of a core cycle");
+      break;
+    end
+  end
+
+  fork
+    begin
+      bus_transfer(1'b1, REG_SNAPSHOT, 32'h1, 3'd2, data, resp, 1'b1);
+      check_resp("SNAPSHOT write of a clearing trial", resp, RESP_OKAY);
+    end
+    begin
+      @(posedge hclk);
+      #(core_rise_ns + (real'(offset) + 0.5) * core_period_ns - $realtime);
+      lane_reset_pulse(g);
+    end
+  join
+
+  bus_read(REG_LOCK_LOST + 12'(4 * g), count);
+  bus_read(REG_STATUS, data);
+  fresh = (count == 0);
+  if (count > 1)
+    fail($sformatf("lane %0d: LOCK_LOST%0d = %0d after one loss", g, g, count));
+  if (data[STATUS_LOST] !== fresh)
+    fail($sformatf("lane %0d reset at offset %0d: LOST %b, but the snapshot counts the loss in the %s interval",
+                   g, offset, data[STATUS_LOST], fresh ? "new" : "old"));
+  bus_write(REG_SNAPSHOT, 32'h1);
+  bus_expect(REG_LOCK_LOST + 12'(4 * g), 32'hFFFF, {31'd0, fresh}, $sformatf("lane %0d loss counted once", g));
+  bus_expect(REG_STATUS, LOST_BIT, 32'h0, $sformatf("LOST cleared after the trial on lane %0d", g));
+endtask
+
 // ----------------------------------------------------------------------------
 // Dispatch and end
 // ----------------------------------------------------------------------------
@@ -1090,6 +1256,7 @@ task automatic run_test();
     "bus_reset":   run_bus_reset();
     "min_reset":   run_min_reset();
     "idle":        run_idle();
+    "lost":        run_lost();
     default:       fail($sformatf("unknown test %s", test_name));
   endcase
 endtask
