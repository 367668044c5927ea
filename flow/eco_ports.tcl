# ECO round of release 1.2: release 1.1's round (eco.tcl), with the port registers that stand
# far from the clk mean moved to nearer leaves once its incremental global route has started
#
# eco.tcl is frozen with release 1.1, so the step runs ahead of its first repair_design call,
# which then goes on as usual. The round routes the leaf nets again, as their pins changed.

set flow_scripts [file dirname [file normalize [info script]]]
rename repair_design release_repair_design
proc repair_design {args} {
  rename repair_design {}
  rename release_repair_design repair_design
  uplevel #0 [list source [file join $::flow_scripts port_leaves.tcl]]
  repair_design {*}$args
}
source [file join $flow_scripts eco.tcl]
