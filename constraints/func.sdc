# Functional mode: clk 1 GHz, pclk 200 MHz, tck 50 MHz

set constraints [file dirname [info script]]

set clk_period 1000
set pclk_period 5000
set tck_period 20000
source $constraints/clocks.tcl

# Mode
source $constraints/modes.tcl
# Function: the reset synchronizers drive the distributed resets
set_case_analysis 0 [get_ports test_mode]
# Function: flops load their functional data
set_case_analysis 0 [get_ports scan_en]
hold_wrapper_bypass
hold_clock_switches own
hold_mbist_select 0

set core_clock clk
set apb_clock pclk
source $constraints/ports.tcl

set asynchronous_crossings {clk pclk pclk clk clk tck tck clk tck pclk}
set asynchronous_resets {rst_n clk presetn pclk trst_n tck}
source $constraints/crossings.tcl
