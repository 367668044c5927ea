# Wrapper access through the TAP: TCK on its own tree and, through the switches, on the core and APB trees

set constraints [file dirname [info script]]

set clk_period 1000
set pclk_period 5000
set tck_period 20000
source $constraints/clocks.tcl

# Mode
source $constraints/modes.tcl
# WS_INTEST and WS_EXTEST act only with test_mode low
set_case_analysis 0 [get_ports test_mode]
# Wrapper shift comes from the TAP, not from scan_en
set_case_analysis 0 [get_ports scan_en]
hold_clock_switches tck
hold_mbist_select 0

# The wrapper cells at the ports shift and capture on TCK.
set core_clock tck
set apb_clock tck
source $constraints/ports.tcl

set asynchronous_crossings {clk tck tck clk pclk tck tck pclk}
set asynchronous_resets {rst_n clk presetn pclk trst_n tck}
source $constraints/crossings.tcl
