# Clock arrival at the port registers of maritsa_vaf at both corners, and the core utilization

set FLOW_DIR [file normalize [file join [file dirname [info script]] .. flow]]
source $FLOW_DIR/settings.tcl
source $FLOW_DIR/backend.tcl
set_thread_count [expr {[info exists ::env(PORT_CLOCKS_THREADS)] ? $::env(PORT_CLOCKS_THREADS) : 4}]

# Sign-off allows 5% of the period or 30 ps, and we hold the tighter 30 ps for every clock.
set bar_ps 30.0
if {[info exists ::env(PORT_CLOCKS_BAR_PS)]} {
  set bar_ps $::env(PORT_CLOCKS_BAR_PS)
}
set report_file $::env(PORT_CLOCKS_REPORT)
set failures {}

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_libraries
if {[info exists ::env(PORT_CLOCKS_DB)]} {
  set layout $::env(PORT_CLOCKS_DB)
  read_db $layout
} else {
  set layout $::env(PORT_CLOCKS_DEF)
  read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Utilization
# Counted as the floorplan check counts it: every cell and macro over the core,
# which is the die less the core margin. Fill and decap cells fill the rows
# after routing, so they are left out.
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF view of $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc core_area {x0 y0 x1 y1} {
  set margin $::CORE_MARGIN
  return [expr {($x1 - $x0 - 2 * $margin) * ($y1 - $y0 - 2 * $margin)}]
}

proc start_utilization {def_file} {
  set handle [open $def_file]
  set text [read $handle]
  close $handle
  set first [string first "\nCOMPONENTS " $text]
  set last [string first "\nEND COMPONENTS" $text]
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]
      || ![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x0 y0 x1 y1]
      || $first < 0 || $last < $first
      || ![regexp {^\nCOMPONENTS (\d+) ;} [string range $text $first [expr {$first + 40}]] -> count]} {
    error "$def_file has no units, die area or components"
  }
  set components [string range $text $first $last]
  set area 0.0
  set seen 0
  foreach {-> master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $components] {
    set area [expr {$area + [master_area $master]}]
    incr seen
  }
  if {$seen != $count} {
    error "$def_file lists $count components, $seen were read"
  }
  return [expr {100.0 * $area / [core_area {*}[lmap v [list $x0 $y0 $x1 $y1] {expr {double($v) / $units}}]]}]
}

set cell_area 0.0
set macro_area 0.0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $FILL_CELLS} {
    incr fill_count
    continue
  }
  set area [master_area [$master getName]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set core [core_area {*}[lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($v) / $dbu}}]]
set final_utilization [expr {100.0 * ($cell_area + $macro_area) / $core}]
set cell_utilization [expr {100.0 * $cell_area / ($core - $macro_area)}]
set utilization_lines {}
set handle [open [file join [file dirname [info script]] check_floorplan.py]]
if {![regexp -line {^UTILIZATION_TOLERANCE = ([\d.]+)$} [read $handle] -> tolerance]} {
  error "the floorplan check gives no UTILIZATION_TOLERANCE"
}
close $handle
if {[catch {start_utilization $::env(PORT_CLOCKS_START_DEF)} start]} {
  lappend failures "starting utilization: $start"
} else {
  set verdict ok
  if {abs($start - $CORE_UTILIZATION) > $tolerance} {
    set verdict FAIL
    lappend failures [format "starting utilization %.1f%% is not %s +- %s%%" $start $CORE_UTILIZATION \
      $tolerance]
  }
  lappend utilization_lines [format "%-8s %8.1f %8s %s" start $start \
    "$CORE_UTILIZATION+-$tolerance" $verdict]
}
lappend utilization_lines [format "%-8s %8.1f %8s %s" final $final_utilization - \
  [format "standard cells %.1f%% of the core outside the macros, %d fill and decap cells left out" \
    $cell_utilization $fill_count]]

# Timing views
# The router writes one SPEF, which serves both corners once it is read after the scenes.
set ::env(FLOW_SDC) [file normalize $::env(PORT_CLOCKS_SDC)]
set ::clock_tree_built 1
set mode [lindex $MODES 0]
source $PLATFORM_DIR/setRC.tcl
set_wire_rc -clock -layer $CLOCK_RC_LAYER
add_mode $mode
set_propagated_clock [all_clocks]
if {[info exists ::env(PORT_CLOCKS_SPEF)] && $::env(PORT_CLOCKS_SPEF) ne ""} {
  set parasitics $::env(PORT_CLOCKS_SPEF)
  read_spef $parasitics
} else {
  set parasitics "estimated from placement"
}

# Registers on port paths
# Test controls and resets are left out, as in the layout's own spread report.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ni [concat $clock_ports $STATIC_INPUTS]} {
    lappend data_inputs $port
  }
}
set port_cells [dict create]
foreach cell [get_fanout -from $data_inputs -endpoints_only -flat -only_cells] {
  dict set port_cells [get_full_name $cell] in
}
foreach cell [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -flat -only_cells] {
  set name [get_full_name $cell]
  dict set port_cells $name [expr {[dict exists $port_cells $name] ? "in+out" : "out"}]
}

# Clock arrival at a register pin
# The insertion delay is taken midway between early and late, less the time of
# the source edge, at the rising transition on the pin, where the kit's flops
# capture. A falling source edge shows where the clock reaches the flop
# inverted, as at the TDO flop. Such flops are judged, but the mean of a clock
# is taken over the rising-edge registers alone, as the port budgets take it.
set edge_times [dict create]
foreach clock [all_clocks] {
  foreach edge {^ v} time [$clock waveform] {
    dict set edge_times "[get_full_name $clock] $edge" [sta::time_sta_ui $time]
  }
}

proc insertion_delays {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set found {}
  foreach {-> clock edge early late} [regexp -all -inline -line \
      {^\((\S+) ([\^v])\) r (-?[\d.]+):(-?[\d.]+)} $text] {
    dict set found $clock [list [expr {($early + $late) / 2.0 - [dict get $::edge_times "$clock $edge"]}] $edge]
  }
  return $found
}

proc clock_gate {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc stats {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set register_pins {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [clock_gate $cell]} {
    continue
  }
  lappend register_pins [list $pin [get_full_name $cell]]
}

set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $MACRO_CLOCK_PINS {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend macro_pins [list [sta::db_to_sta_pin $iterm] [$inst getName]]
    }
  }
}

# Arrivals by clock and scene
set register_lines {}
set macro_lines {}
set outlier_lines {}
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
foreach scene [scene_names [list $mode]] {
  set times [dict create]
  set port_times [dict create]
  foreach entry $register_pins {
    lassign $entry pin cell
    set found [insertion_delays $pin $scene]
    if {[dict size $found] == 0} {
      lappend unclocked "$cell ($scene)"
      continue
    }
    dict for {clock arrival} $found {
      lassign $arrival time edge
      if {$edge eq "^"} {
        dict lappend times $clock $time
      }
      if {[dict exists $port_cells $cell]} {
        dict lappend port_times $clock [list $time $cell [dict get $port_cells $cell]]
      }
    }
  }

  foreach clock $clocks {
    if {![dict exists $times $clock] || ![dict exists $port_times $clock]} {
      lappend failures "$clock at $scene: no arrival parsed at [expr {[dict exists $times $clock] ? "its port registers" : "any register"}]"
      continue
    }
    lassign [stats [dict get $times $clock]] count mean minimum maximum
    set port_values [lmap item [dict get $port_times $clock] {lindex $item 0}]
    lassign [stats $port_values] port_count port_mean port_min port_max
    set spread [expr {max($port_max - $port_mean, $port_mean - $port_min)}]
    set worst 0.0
    set over 0
    foreach item [lsort -real -decreasing -index 0 [lmap item [dict get $port_times $clock] {
        list [expr {abs([lindex $item 0] - $mean)}] {*}$item}]] {
      lassign $item offset time cell direction
      set worst [expr {max($worst, $offset)}]
      if {$offset > $bar_ps} {
        incr over
        if {$over <= 20} {
          lappend outlier_lines [format "%-6s %-10s %9.1f %+9.1f %-6s %s" $clock $scene $time [expr {$time - $mean}] \
            $direction $cell]
        }
      }
    }
    if {$over > 0} {
      lappend failures [format "%s at %s: %d of %d port registers stand more than %s ps from the mean of %.1f ps, worst %.1f ps" \
        $clock $scene $over $port_count $bar_ps $mean $worst]
    }
    lappend register_lines [format "%-6s %-10s %9d %9.1f %9d %9.1f %9.1f %9.1f %9.1f %9.1f %s" $clock $scene $count \
      $mean $port_count $port_mean $port_min $port_max $spread $worst [expr {$over > 0 ? "FAIL" : "ok"}]]
  }

  set macro_times [dict create]
  set macro_ports [dict create]
  foreach entry $macro_pins {
    lassign $entry pin inst
    dict for {clock arrival} [insertion_delays $pin $scene] {
      dict lappend macro_times $clock [lindex $arrival 0]
      if {[dict exists $port_cells $inst]} {
        dict set macro_ports $clock $inst 1
      }
    }
  }
  foreach clock [dict keys $macro_times] {
    if {![dict exists $times $clock]} {
      continue
    }
    lassign [stats [dict get $macro_times $clock]] count macro_mean minimum maximum
    lassign [stats [dict get $times $clock]] - mean
    set worst [tcl::mathfunc::max {*}[lmap time [dict get $macro_times $clock] {expr {abs($time - $mean)}}]]
    set on_ports [expr {[dict exists $macro_ports $clock] ? [dict size [dict get $macro_ports $clock]] : 0}]
    lappend macro_lines [format "%-6s %-10s %9d %9d %9.1f %9.1f %9.1f %9.1f" $clock $scene $count $on_ports \
      $macro_mean $minimum $maximum $worst]
  }
}
if {[llength $macro_lines] == 0} {
  lappend failures "no arrival parsed at the macro clock pins"
}
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] register clock pins without a parsed arrival, first [lrange $unclocked 0 4]"
}

# Report
set report [open $report_file w]
puts $report "Generated by scripts/port_clocks.tcl"
puts $report "layout      $layout"
puts $report "parasitics  $parasitics"
puts $report "mode        $mode, scenes [join [scene_names [list $mode]] {, }]"
puts $report "bar         $bar_ps ps from the mean arrival of the clock's rising-edge registers"
puts $report ""
puts $report "## utilization (%)"
puts $report [format "%-8s %8s %8s %s" stage percent target note]
puts $report [join $utilization_lines \n]
puts $report ""
puts $report "## port registers (ps; spread from the port registers' own mean, offset from the clock's mean)"
puts $report [format "%-6s %-10s %9s %9s %9s %9s %9s %9s %9s %9s %s" clock scene registers mean_ps \
  port_regs port_mean port_min port_max spread offset verdict]
puts $report [join $register_lines \n]
puts $report ""
puts $report "## macro clock pins, not judged (ps; offset from the clock's mean)"
puts $report [format "%-6s %-10s %9s %9s %9s %9s %9s %9s" clock scene pins on_ports mean_ps min_ps max_ps offset]
puts $report [join $macro_lines \n]
puts $report ""
puts $report "## port registers over the bar (worst first, at most 20 a clock and scene)"
puts $report [format "%-6s %-10s %9s %9s %-6s %s" clock scene arrival offset port register]
puts $report [expr {[llength $outlier_lines] ? [join $outlier_lines \n] : "none"}]
puts $report ""
puts $report "## verdict"
foreach failure $failures {
  puts $report "FAIL: $failure"
}
puts $report [expr {[llength $failures] ? "port clocks: FAIL" : "port clocks: PASS"}]
close $report

set report [open $report_file]
puts [read $report]
close $report
exit [expr {[llength $failures] ? 1 : 0}]
