# Scan shift: clk and pclk at 100 MHz from the tester, in phase

set constraints [file dirname [info script]]

set clk_period 10000
set pclk_period 10000
set tck_period 20000
source $constraints/clocks.tcl

# Mode
source $constraints/modes.tcl
# Scan: the tester drives the distributed resets and holds the clock switches on clk and pclk
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop loads its scan input
set_case_analysis 1 [get_ports scan_en]
hold_wrapper_bypass
hold_clock_switches own

set core_clock clk
set apb_clock pclk
source $constraints/ports.tcl

# The tester pulses clk and pclk together, so they are timed as one clock
# across the lockup latches between their chain segments.
set asynchronous_crossings {tck clk tck pclk}
set asynchronous_resets {trst_n tck}
source $constraints/crossings.tcl
