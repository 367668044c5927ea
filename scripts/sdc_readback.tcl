# Hand-off SPEF and one mode's SDC of maritsa_vaf, read back on the final netlist at one corner

set FLOW_DIR [file normalize [file join [file dirname [info script]] .. flow]]
source $FLOW_DIR/settings.tcl
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)

set libraries [concat [string map [list _SS_ _[string toupper $corner]_] $SLOW_LIBS] $MACRO_LIBS]
foreach lib $libraries {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $DESIGN_NAME

# Messages from here on belong to the hand-off files, and the make recipe fails on any
puts "readback: reading $::env(READBACK_SPEF)"
read_spef -name $corner $::env(READBACK_SPEF)
set_mode $mode
define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef $corner
puts "readback: reading $::env(READBACK_SDC)"
read_sdc -mode $mode $::env(READBACK_SDC)

# Worst slacks first, so that the timer's messages go to the log rather than the report
set slacks {}
foreach delay {max min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  lappend slacks [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
report_checks -path_delay min_max -group_path_count 1 -format end > $::env(READBACK_REPORT)
puts [format "readback: %-8s %-3s setup %8s  hold %8s ps" $mode $corner {*}$slacks]
