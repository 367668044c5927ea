# Scan capture: clocks at their functional rates

set constraints [file dirname [info script]]

set clk_period 1000
set pclk_period 5000
set tck_period 20000
source $constraints/clocks.tcl

# Mode
source $constraints/modes.tcl
# Scan: the tester drives the distributed resets and holds the clock switches on clk and pclk
set_case_analysis 1 [get_ports test_mode]
# Capture: flops load their functional data
set_case_analysis 0 [get_ports scan_en]
hold_wrapper_bypass
hold_clock_switches own

set core_clock clk
set apb_clock pclk
source $constraints/ports.tcl

set asynchronous_clocks {clk pclk clk tck pclk tck}
set asynchronous_resets {trst_n tck}
source $constraints/crossings.tcl
