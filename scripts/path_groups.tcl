# Worst setup paths of a netlist, grouped by the units that they start and end in
# Run from the project root: sta -exit scripts/path_groups.tcl, with the environment variables
# PATH_NETLIST, PATH_SDC, PATH_LIBS (Liberty files) and PATH_REPORT.

foreach library $::env(PATH_LIBS) {
    read_liberty $library
}
read_verilog $::env(PATH_NETLIST)
link_design maritsa_vaf
read_sdc $::env(PATH_SDC)

# Unit of a pin: the first level of its instance name without an index, or the port bus
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return "port [regsub {\[\d+\]$} $name {}]"
    }
    set first [regsub {\[\d+\]$} [lindex [split $name .] 0] {}]
    return [expr {[string match u_* $first] || [string match g_* $first] ? $first : "top"}]
}

set ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
set groups [dict create]
foreach end $ends {
    set path [$end path]
    set start [[$path start_path] pin]
    set key "[unit_of $start] -> [unit_of [$end pin]]"
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $groups $key]} {
        dict set groups $key [list $slack [get_full_name $start] [get_full_name [$end pin]] 0]
    }
    if {$slack < 0} {
        dict set groups $key [lreplace [dict get $groups $key] 3 3 [expr {[lindex [dict get $groups $key] 3] + 1}]]
    }
}

set channel [open $::env(PATH_REPORT) w]
puts $channel [format "%-44s %10s %8s  %s" "start unit -> end unit" "slack(ps)" "failing" "worst path"]
set rank 0
foreach {key value} [lsort -stride 2 -index {1 0} -real $groups] {
    lassign $value slack start end failing
    puts $channel [format "%-44s %10.1f %8d  %s -> %s" $key $slack $failing $start $end]
    if {[incr rank] == 25} break
}
puts $channel ""
puts $channel "worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, endpoints seen [llength $ends]"
close $channel
