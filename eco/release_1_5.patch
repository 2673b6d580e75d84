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
