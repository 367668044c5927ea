# MBIST mode: March C- at speed on all 14 macros, clocks as in the function

set constraints [file dirname [info script]]

set clk_period 1000
set pclk_period 5000
set tck_period 20000
source $constraints/clocks.tcl

# Mode
source $constraints/modes.tcl
# MBIST runs in the function, with the reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# MBIST runs in the function, no scan
set_case_analysis 0 [get_ports scan_en]
hold_wrapper_bypass
hold_clock_switches own
hold_mbist_select 1

set core_clock clk
set apb_clock pclk
source $constraints/ports.tcl

set asynchronous_crossings {clk pclk pclk clk clk tck tck clk tck pclk}
set asynchronous_resets {rst_n clk presetn pclk trst_n tck}
source $constraints/crossings.tcl
