diff -ruN a/rtl/vaf_mbist.sv b/rtl/vaf_mbist.sv
--- a/rtl/vaf_mbist.sv	2026-12-22 20:32:09.006431374 +0000
+++ b/rtl/vaf_mbist.sv	2026-12-22 20:32:09.011588177 +0000
@@ -28,6 +28,9 @@
   output logic        bist_clear,
   input  logic [13:0] bist_fail,
 
+  // mbist_running carries run_or_done, which is running or done. The TAP synchronizes
+  // it and mbist_done separately, so each change of the pair moves one bit, at least two
+  // cycles after the previous one.
   output logic        mbist_done,
   output logic        mbist_running,
   output logic [13:0] mbist_fail
@@ -64,6 +67,7 @@
   logic [2:0]   drain_count;
   logic         completed;
   logic         granted;
+  logic         run_or_done;
 
   // Start level from the TAP
   // The synchronizer resets to 1, so that a start level that was already high when
@@ -98,9 +102,12 @@
       second_op <= 1'b0;
       address <= 8'd0;
       drain_count <= 3'd0;
-      completed <= 1'b0;
+      // The reset clears run_or_done at once and done two cycles later, through
+      // completed, because the TAP must see the two bits change apart.
+      completed <= completed && run_or_done;
       granted <= 1'b0;
-      mbist_done <= 1'b0;
+      run_or_done <= 1'b0;
+      mbist_done <= completed;
     end else begin
       start_seen <= start;
       case (state)
@@ -108,6 +115,7 @@
           if (start && !start_seen) begin
             state <= REQUEST;
             active <= 1'b1;
+            run_or_done <= 1'b1;
             mbist_done <= 1'b0;
             completed <= 1'b0;
           end
@@ -161,6 +169,7 @@
           state <= IDLE;
           active <= 1'b0;
           granted <= 1'b0;
+          run_or_done <= completed;
           mbist_done <= completed;
         end
 
@@ -202,7 +211,7 @@
 
   assign mbist_req = active;
   assign st_mbist_active = active;
-  assign mbist_running = active;
+  assign mbist_running = run_or_done;
   assign mbist_fail = bist_fail;
 
 endmodule
diff -ruN a/rtl/vaf_tap.sv b/rtl/vaf_tap.sv
--- a/rtl/vaf_tap.sv	2026-12-22 20:32:09.006919849 +0000
+++ b/rtl/vaf_tap.sv	2026-12-22 20:32:09.012201835 +0000
@@ -60,6 +60,8 @@
   logic        dr_so;
   logic        status_done;
   logic        status_running;
+  logic        synced_done;
+  logic        synced_run_or_done;
   logic [13:0] status_fail;
 
   // State machine
@@ -133,20 +135,26 @@
   end
 
   // MBIST status from the core clock domain
+  // mbist_running carries running or done. Each change of the pair moves one bit, so a
+  // capture between two synchronizers that disagree reads the old or the new status.
+  // Done alone is the middle step of a core reset and reads as neither.
   vaf_sync u_done_sync (
     .clk   (tck),
     .rst_n (trst_n),
     .d     (mbist_done),
-    .q     (status_done)
+    .q     (synced_done)
   );
 
   vaf_sync u_running_sync (
     .clk   (tck),
     .rst_n (trst_n),
     .d     (mbist_running),
-    .q     (status_running)
+    .q     (synced_run_or_done)
   );
 
+  assign status_done = synced_run_or_done && synced_done;
+  assign status_running = synced_run_or_done && !synced_done;
+
   for (genvar i = 0; i < 14; i++) begin : g_fail
     vaf_sync u_fail_sync (
       .clk   (tck),
