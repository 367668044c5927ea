# Placement of maritsa_vaf

set FLOW_DIR [file dirname [file normalize [info script]]]
source $FLOW_DIR/settings.tcl
set_thread_count $THREADS
set result_dir $::env(FLOW_RESULTS)
file mkdir $result_dir

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach lib [concat $SLOW_LIBS $MACRO_LIBS] {
  read_liberty $lib
}
read_db $::env(FLOW_FLOORPLAN_DB)
set block [ord::get_db_block]
set failures {}

# Constraints
# Exceptions are recorded as they are read so that each can be held to a path
# below, and any warning while reading means a constraint matched nothing.
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename ::$command ::flow_$command
  proc ::$command {args} [string map [list @ $command] {
    lappend ::exceptions [list @ $args]
    uplevel 1 [list ::flow_@ {*}$args]
  }]
}
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_log [utl::teeStringEnd]
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename ::$command {}
  rename ::flow_$command ::$command
}
foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $sdc_log] {
  lappend failures "constraints: $line"
}

source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Taps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL -endcap_master $TAP_CELL \
  -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# Supplies
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$floating > 10} {
  lappend failures "supply: [expr {$floating - 10}] more supply pins are on no net"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $result_dir/grid_$net_name.rpt} message]} {
    lappend failures "supply: $net_name grid: $message"
  }
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro: [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Unconstrained endpoints, unclocked registers and loops
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set setup_log [utl::teeStringEnd]
foreach line [regexp -all -inline -line {^.*(?:unconstrained endpoint|unclocked|combinational loop).*$} $setup_log] {
  lappend failures "timing: $line"
}

# Exceptions that match no path
foreach exception $exceptions {
  lassign $exception command arguments
  set path_args {}
  foreach key {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to} {
    set index [lsearch -exact $arguments $key]
    while {$index >= 0} {
      lappend path_args $key [lindex $arguments [expr {$index + 1}]]
      set index [lsearch -exact -start [expr {$index + 2}] $arguments $key]
    }
  }
  set paths [find_timing_paths {*}$path_args -unconstrained -path_delay min_max -group_path_count 1]
  if {[llength $paths] == 0} {
    set described {}
    foreach {key objects} $path_args {
      set names {}
      foreach object $objects {
        lappend names [expr {[catch {get_full_name $object} name] ? [get_name $object] : $name}]
      }
      lappend described $key [lrange $names 0 2]
    }
    lappend failures "constraints: $command $described matches no path"
  }
}

# Global placement
global_placement -timing_driven -density $PLACE_DENSITY

# BIST registers at their macros
# The function holds each macro's BIST select, so the timing-driven placer sees no
# path from the select and write-bit registers to the macro pins, while scan capture
# and MBIST time those paths at speed. Each such register is moved to the middle of
# its macro's signal pins, and legalization finds it a site outside the halo.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp $MACRO_BIST_REGISTERS [$inst getName] -> wrapper]} {
    continue
  }
  set macro [$block findInst $wrapper.u_macro]
  if {$macro eq "NULL"} {
    lappend failures "placement: [$inst getName] has no macro $wrapper.u_macro"
    continue
  }
  set x 0.0
  set y 0.0
  set pins 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr pins
  }
  $inst setLocation [expr {round($x / $pins)}] [expr {round($y / $pins)}]
  incr moved
}
puts "place: $moved BIST registers moved to the middle of their macro's pins"
if {$moved != 2 * [llength $macros]} {
  lappend failures "placement: $moved BIST registers moved, expected two for each of [llength $macros] macros"
}

# Legal placement
detailed_placement
if {[catch {check_placement -report_file_name $result_dir/check_placement.rpt} message]} {
  lappend failures "placement: $message"
}

# Timing
# Clocks are still ideal here, and slew and load are repaired in the next stage.
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
puts "place: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] load and\
  [sta::max_fanout_violation_count] fanout violations"
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $result_dir/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/drv.rpt

write_db $result_dir/$DESIGN_NAME.odb
write_def $result_dir/$DESIGN_NAME.def
write_verilog -remove_cells [list $TAP_CELL] $result_dir/$DESIGN_NAME.v

# Congestion from a trial global route, after the database is saved
global_route -allow_congestion -verbose

if {[llength $failures] > 0} {
  puts "place: [llength $failures] failed checks"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "place: all checks passed"
