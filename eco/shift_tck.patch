diff -ruN a/constraints/shift.sdc b/constraints/shift.sdc
--- a/constraints/shift.sdc	2026-12-22 20:03:30.200837487 +0000
+++ b/constraints/shift.sdc	2026-12-22 20:03:30.341295965 +0000
@@ -1,10 +1,10 @@
-# Scan shift: clk and pclk at 100 MHz from the tester, in phase
+# Scan shift: clk, pclk and tck at 100 MHz from the tester, in phase
 
 set constraints [file dirname [info script]]
 
 set clk_period 10000
 set pclk_period 10000
-set tck_period 20000
+set tck_period 10000
 source $constraints/clocks.tcl
 
 # Mode
@@ -20,8 +20,8 @@
 set apb_clock pclk
 source $constraints/ports.tcl
 
-# The tester pulses clk and pclk together, so they are timed as one clock
+# The tester pulses clk, pclk and tck together, so they are timed as one clock
 # across the lockup latches between their chain segments.
-set asynchronous_crossings {tck clk tck pclk}
+set asynchronous_crossings {}
 set asynchronous_resets {trst_n tck}
 source $constraints/crossings.tcl
