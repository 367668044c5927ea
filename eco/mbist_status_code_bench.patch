diff -ruN a/tb/vaf_tb.sv b/tb/vaf_tb.sv
--- a/tb/vaf_tb.sv	2026-12-22 20:32:08.996823461 +0000
+++ b/tb/vaf_tb.sv	2026-12-22 20:32:09.002347661 +0000
@@ -2258,7 +2258,7 @@
 
     // ---------------------------------------------------------------------------
     // mbist: all 14 macros through the TAP, entry with traffic in flight, no stale hits
-    // afterwards, at speed after WS_INTEST, and an abort by trst_n
+    // afterwards, at speed after WS_INTEST, an abort by trst_n, and a restart after done
 
     // One half-warp on each of 16 resident lines, and one on the tag-0 line of each of
     // their sets; every one of them must go to L2 after MBIST
@@ -2442,6 +2442,21 @@
       check_error_register("mbist");
 
       prefetch_off_maintenance();
+
+      // The last run has finished, so the status goes from done to running and then, with
+      // the abort, to neither
+      begin_case("MBIST restart after done, then abort");
+      tap_ir(IR_MBIST);
+      tap_dr(MBIST_LENGTH, 64'd0, captured);
+      if (captured[2:1] != 2'b01) fail($sformatf("MBIST status %05h: not done before the restart", captured[16:0]));
+      tap_dr(MBIST_LENGTH, 64'd1, captured);
+      wait_cycles(100);
+      tap_dr(MBIST_LENGTH, 64'd1, captured);
+      if (captured[2:1] != 2'b10) fail($sformatf("MBIST status %05h: not running after the restart", captured[16:0]));
+      tap_dr(MBIST_LENGTH, 64'd0, captured);
+      tap_dr(MBIST_LENGTH, 64'd0, captured);
+      if (captured[2:1] != 2'b00) fail($sformatf("MBIST status %05h: running or done after the abort", captured[16:0]));
+      expect_idle_status("after the restart's abort");
     endtask
 
     // mbist_fail: +stuck_macro=N must set exactly fail flag N
