# Clock trees, timing repair at both corners and legal placement of maritsa_vaf

set FLOW_DIR [file dirname [file normalize [info script]]]
source $FLOW_DIR/settings.tcl
source $FLOW_DIR/backend.tcl
set_thread_count $THREADS
set result_dir $::env(FLOW_RESULTS)
file mkdir $result_dir

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_libraries
read_db $::env(FLOW_STITCH_DB)
set block [ord::get_db_block]

source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE
add_mode [lindex $MODES 0]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER

# Port buffers
# buffer_ports skips inputs under case analysis, so scan_en and test_mode get
# theirs from insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell $PORT_BUFFER -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Design rules before the tree
# Every mode holds scan_en by case analysis, so the timer would see no slew on
# it. It is released here so that repair_design builds its buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

# SRAM clock pins
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off now and joined to the
# register tree's nearest leaf once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $MACRO_CLOCK_PINS && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins held off the tree"

# Clock trees
# Clock wires are estimated with M5's values, because the platform's clock value
# has nearly three times M5's resistance.
set_wire_rc -clock -layer $CLOCK_RC_LAYER
set_max_transition -clock_path $CLOCK_SLEW [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -root_buf $CLOCK_ROOT_BUFFER -buf_list $CLOCK_BUFFERS \
  -sink_clustering_size $CLOCK_CLUSTER_SIZE -sink_clustering_max_diameter $CLOCK_CLUSTER_DIAMETER \
  {*}$::env(FLOW_CTS_ARGS)

# Leaves of a clock net: the nets that reach sinks, with the inverters above them
proc clock_leaves {net {inversions 0}} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend leaves {*}[clock_leaves [$output getNet] [expr {$inversions + [string match INV* $master]}]]
      }
    } else {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves [list $net $inversions]
  }
  return $leaves
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Each macro clock pin gets a buffer of its own beside it, fed from the input of
# the leaf buffer nearest to the pin, so that the macro sees about the
# registers' arrival. Where that leaf is far, as for macros on a gated clock
# whose registers sit elsewhere, repair_clock_nets buffers the long wire.
set db [ord::get_db]
set index 0
foreach item $macro_clocks {
  lassign $item iterm root
  lassign [center [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance -1
  foreach leaf [clock_leaves $root] {
    lassign $leaf net inversions
    set driver [net_driver $net]
    if {$inversions % 2 || $driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]
        || [string match clkbuf_macro_* [[$driver getInst] getName]]} {
      continue
    }
    lassign [center [[$driver getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect $root
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] back on [$root getName], which has no tree"
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster $MACRO_CLOCK_BUFFER] "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on %s, fed like %s, %.1f um from the pin" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$buffer getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  incr index
}
detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Constraints with the tree
# Port budgets count from the mean arrival at the registers, which the SDC
# finds once the tree is built, so the functional mode is read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc -mode [lindex $MODES 0] $::env(FLOW_SDC)
foreach mode [lrange $SETUP_MODES 1 end] {
  add_mode $mode
}

# Setup repair in the modes at speed, then hold repair in every mode
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
foreach mode $MODES {
  if {$mode ni $SETUP_MODES} {
    add_mode $mode
  }
}
report_timing_summary $result_dir/before_hold.rpt

# Nets that the functional modes hold constant, such as the wrapper's
# controls, switch in the test modes, so their design rules are repaired again.
repair_design
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose

write_db $result_dir/$DESIGN_NAME.odb
write_def $result_dir/$DESIGN_NAME.def
write_verilog -remove_cells [list $TAP_CELL] $result_dir/$DESIGN_NAME.v

estimate_parasitics -placement
report_timing_summary $result_dir/timing.rpt
report_clock_spread $result_dir/clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/drv.rpt
report_design_area
