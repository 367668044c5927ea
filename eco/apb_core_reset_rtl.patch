diff -ruN a/rtl/vaf_apb_slave.sv b/rtl/vaf_apb_slave.sv
--- a/rtl/vaf_apb_slave.sv	2026-12-22 20:30:29.978447362 +0000
+++ b/rtl/vaf_apb_slave.sv	2026-12-22 20:30:29.986919130 +0000
@@ -100,6 +100,8 @@
 
   // clk side
   logic        request_seen;
+  logic [3:0]  release_wait;
+  logic        settled;
   logic        request_taken;
   logic        act;
   logic        op_valid;
@@ -190,9 +192,9 @@
   end
 
   // Access control
-  // A core access fails with pslverr once the core has been seen in reset for seven pclk
-  // cycles in a row. The wait covers the synchronizer delay after a core reset ends, so an
-  // access that starts just after the reset still completes normally.
+  // A core access fails with pslverr when core_alive shows the core in reset two cycles or
+  // more after the request rose. core_alive is two cycles old, so an earlier reading may show
+  // a reset that ended before the request rose, and the clk side serves such a request.
   always_ff @(posedge pclk) begin
     if (!presetn) begin
       core_busy <= 1'b0;
@@ -208,7 +210,7 @@
         core_busy <= 1'b0;
         core_req <= 1'b0;
         apb_pready <= 1'b1;
-      end else if (reset_wait == 3'd7) begin
+      end else if (reset_wait == 3'd2 && !core_alive) begin
         core_busy <= 1'b0;
         core_req <= 1'b0;
         apb_pready <= 1'b1;
@@ -222,10 +224,11 @@
     end
   end
 
+  // Request age, up to the delay of the alive synchronizer
   always_ff @(posedge pclk) begin
-    if (!presetn || setup || core_alive) begin
+    if (!presetn || !core_req) begin
       reset_wait <= 3'd0;
-    end else if (core_busy) begin
+    end else if (reset_wait != 3'd2) begin
       reset_wait <= reset_wait + 3'd1;
     end
   end
@@ -275,8 +278,22 @@
   assign act = request_seen & !request_taken;
   assign write_op = op_valid & op_write;
 
+  // Hold-off after a core reset
+  // The pclk side sees a core reset up to two pclk cycles after it has ended, and only then
+  // withdraws the request of an access that the reset overlapped. The handshake therefore
+  // stays idle for 15 cycles after the reset, so that such a request is never served.
+  assign settled = release_wait == 4'd15;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      release_wait <= 4'd0;
+    end else if (!settled) begin
+      release_wait <= release_wait + 4'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !settled) begin
       request_taken <= 1'b0;
       op_valid <= 1'b0;
       core_ack <= 1'b0;
