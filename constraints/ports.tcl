# Drivers, loads and budgets of the ports, by interface
# The mode file names the clock of the core-tree ports ($core_clock) and of the APB ports ($apb_clock).

# Port groups
set request_inputs [get_ports -filter "direction == input" req_*]
set request_outputs [get_ports -filter "direction == output" req_*]
set return_inputs [get_ports -filter "direction == input" ret_*]
set return_outputs [get_ports -filter "direction == output" ret_*]
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set tap_inputs [get_ports {tms tdi trst_n}]
set tap_outputs [get_ports tdo]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]

# Drivers
# Every input, clocks included, comes from a BUFx4 of the neighbour or of the chip.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Loads
# The vertex scheduler and attribute buffer sit next to the south edge, and the APB, TAP and
# test pins go to the chip's west side. The L2 crossbar is across the GPU, so the L2 outputs
# see a longer wire.
set_load 4 [all_outputs]
set_load 10 $l2_outputs

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# Request and return ports, 400 ps outside
set core [at_mean_arrival $core_clock]
set_input_delay {*}$core -max 400 [concat $request_inputs $return_inputs]
set_input_delay {*}$core -min 0 [concat $request_inputs $return_inputs]
set_output_delay {*}$core -max 400 [concat $request_outputs $return_outputs]
set_output_delay {*}$core -min 0 [concat $request_outputs $return_outputs]

# L2 read port, 550 ps outside
set_input_delay {*}$core -max 550 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 550 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# APB, 2250 ps outside
set apb [at_mean_arrival $apb_clock]
set_input_delay {*}$apb -max 2250 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2250 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# TAP, a fifth of the TCK period outside
# TDO leaves on the falling edge and is read on the next rising one.
set tap [at_mean_arrival tck]
set tap_budget [expr {$tck_period / 5}]
set_input_delay {*}$tap -max $tap_budget $tap_inputs
set_input_delay {*}$tap -min 0 $tap_inputs
set_output_delay {*}$tap -max $tap_budget $tap_outputs
set_output_delay {*}$tap -min 0 $tap_outputs

# Test pins and the core reset, a fifth of the clk period outside
# In shift mode that is 2 ns of the 10 ns scan clock. Case analysis holds test_mode and scan_en in every mode.
set test [at_mean_arrival clk]
set test_budget [expr {$clk_period / 5}]
set_input_delay {*}$test -max $test_budget [concat $test_inputs [get_ports rst_n]]
set_input_delay {*}$test -min 0 [concat $test_inputs [get_ports rst_n]]
set_output_delay {*}$test -max $test_budget $test_outputs
set_output_delay {*}$test -min 0 $test_outputs

# APB reset, a fifth of the pclk period outside
set apb_reset [at_mean_arrival pclk]
set_input_delay {*}$apb_reset -max [expr {$pclk_period / 5}] [get_ports presetn]
set_input_delay {*}$apb_reset -min 0 [get_ports presetn]
