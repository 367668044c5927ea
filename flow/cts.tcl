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
# Repair took a port buffer out once and left the port on two pins of a gate,
# so the port buffers are kept from here on.
set_dont_touch [get_cells {input* output* scan_en_buffer test_mode_buffer}]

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
# register tree once it stands.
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

# Clock gates in SLVT
# The RTL instantiates RVT gates. The same functions in SLVT take about 20 ps
# off every gated branch and off the clock switches, which every branch is
# balanced to.
proc swap_masters {pattern from to} {
  set master [[ord::get_db] findMaster $to]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $from && [regexp $pattern [$inst getName]]} {
      $inst setDoNotTouch 0
      $inst swapMaster $master
      incr count
    }
  }
  puts "cts: $count $from made $to"
}
swap_masters {^(?!u_core_switch\.|u_apb_switch\.)} ICGx1_ASAP7_75t_R $CLOCK_GATE_MASTER
swap_masters {_switch\.u_(func|tck)_gate$} ICGx1_ASAP7_75t_R $SWITCH_GATE_MASTER
swap_masters {_switch\.u_merge$} AO21x2_ASAP7_75t_R $SWITCH_MERGE_MASTER

# Core clock switch beside the clk port
# The placer put the switch's gates about 100 um from the clk port, away from
# the sinks too. Beside the port the tree starts where the clock enters.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set switch_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set switch_y [expr {$switch_y - $switch_y % $row_height}]
set switch_x [expr {[$port_box xMax] + int($CORE_MARGIN * [$block getDbUnitsPerMicron])}]
foreach name {u_core_switch.u_func_gate u_core_switch.u_tck_gate u_core_switch.u_merge} {
  set inst [$block findInst $name]
  $inst setLocation $switch_x $switch_y
  $inst setPlacementStatus PLACED
}
detailed_placement

# Clock switches
# The gates of the glitch-free clock switches are instantiated by hand and stay
# as they are, where the tree builder would copy the merge gate. Their flops
# stay free, since the tree builder stops at a dont_touch flop.
set_dont_touch [get_cells {u_core_switch.u_merge u_core_switch.u_func_gate u_core_switch.u_tck_gate
                           u_apb_switch.u_merge u_apb_switch.u_func_gate u_apb_switch.u_tck_gate}]

# Clock trees
# Clock wires are estimated with M5's values, because the platform's clock value
# has nearly three times M5's resistance.
set_wire_rc -clock -layer $CLOCK_RC_LAYER
set_max_transition -clock_path $CLOCK_SLEW [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -root_buf $CLOCK_ROOT_BUFFER -buf_list $CLOCK_BUFFERS \
  -sink_clustering_size $CLOCK_CLUSTER_SIZE -sink_clustering_max_diameter $CLOCK_CLUSTER_DIAMETER \
  -max_skew $CLOCK_MAX_SKEW {*}$::env(FLOW_CTS_ARGS)

# Clock switches' own flops
# The tree builder balances the switches' own flops, which sit on the port net,
# against the registers behind the switch, and pads them with a chain of
# buffers. Those flops talk only to the switch's gate, so the chain is taken
# out and they join the net that clocks the gate.
foreach {switch port} {u_core_switch clk u_apb_switch pclk} {
  set gate_net [[[$block findInst $switch.u_func_gate] findITerm CLK] getNet]
  set removed 0
  set more 1
  while {$more} {
    set more 0
    foreach iterm [$gate_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match clkbuf_*_$port [$inst getName]]} {
        continue
      }
      set below [[$inst findITerm Y] getNet]
      foreach load [$below getITerms] {
        if {![$load isOutputSignal]} {
          $load disconnect
          $load connect $gate_net
        }
      }
      $iterm disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $below
      incr removed
      set more 1
      break
    }
  }
  puts "cts: $removed padding buffers removed ahead of the flops of $switch"
}

# Buffers of a clock net's tree, each with the inverters above its output and
# whether its output reaches sinks
proc tree_buffers {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} $master]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set below [expr {$inversions + [string match INV* $master]}]
    set leaf 0
    foreach load [$output getITerms] {
      if {![$load isOutputSignal] && ![regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
        set leaf 1
      }
    }
    lappend found [list $inst $below $leaf]
    lappend found {*}[tree_buffers $output $below]
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc arrival {iterm} {
  set times [dict values [clock_pin_arrivals [sta::db_to_sta_pin $iterm] [lindex [scene_names] 0]]]
  return [lindex $times 0]
}

# Each macro clock pin gets a buffer of its own beside it, fed from the input of
# a buffer of the register tree through repeaters every MACRO_CLOCK_REACH. The
# feed is chosen so that the macro sees the registers' mean arrival, which
# matters where the registers of the macro's clock sit far from it: a far
# macro taps the tree nearer its root.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Feed points of each macro clock, timed before any macro joins the tree
set feeds [dict create]
foreach item $macro_clocks {
  set root [lindex $item 1]
  if {[dict exists $feeds $root]} {
    continue
  }
  set buffers {}
  set leaf_times {}
  set stage_delays {}
  foreach entry [tree_buffers $root] {
    lassign $entry inst inversions leaf
    if {$inversions % 2 || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output_time [arrival [$inst findITerm Y]]
    if {$leaf && $output_time ne ""} {
      lappend leaf_times $output_time
      lappend stage_delays [expr {$output_time - [arrival [$inst findITerm A]]}]
    }
    # The net above the tree's root buffer is driven by the clock switch,
    # whose slew would suffer from more loads.
    set parent [net_driver [[$inst findITerm A] getNet]]
    if {$parent eq "" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
      continue
    }
    set input_time [arrival [$inst findITerm A]]
    if {$input_time ne ""} {
      lappend buffers [list $inst $input_time]
    }
  }
  if {[llength $leaf_times] == 0 || [llength $buffers] == 0} {
    dict set feeds $root {}
    continue
  }
  dict set feeds $root [list $buffers [expr {[tcl::mathop::+ {*}$leaf_times] / [llength $leaf_times]}] \
    [expr {[tcl::mathop::+ {*}$stage_delays] / [llength $stage_delays]}]]
}

set index 0
set fed [dict create]
foreach item $macro_clocks {
  lassign $item iterm root
  lassign [center [$iterm getBBox]] pin_x pin_y
  if {[llength [dict get $feeds $root]] == 0} {
    $iterm connect $root
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] back on [$root getName], which has no tree"
    continue
  }
  lassign [dict get $feeds $root] buffers target stage
  set best ""
  foreach candidate $buffers {
    lassign $candidate inst input_time
    lassign [center [$inst getBBox]] x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set predicted [expr {$input_time + $stage * (1 + floor($distance / $MACRO_CLOCK_REACH))}]
    set uses [expr {[dict exists $fed $inst] ? [dict get $fed $inst] : 0}]
    set cost [expr {abs($predicted - $target) + 0.01 * $distance + $MACRO_FEED_PENALTY * $uses}]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
      set best_distance $distance
      set best_predicted $predicted
    }
  }
  # Repeaters evenly along the way, the last one beside the pin. The first of
  # several is small, to load the tree's net little.
  dict incr fed $best
  lassign [center [$best getBBox]] feed_x feed_y
  set net [[$best findITerm A] getNet]
  set stages [expr {1 + int(floor($best_distance / $MACRO_CLOCK_REACH))}]
  for {set stage_index 1} {$stage_index <= $stages} {incr stage_index} {
    set share [expr {double($stage_index) / $stages}]
    set master [expr {$stage_index == 1 && $stages > 1 ? $MACRO_CLOCK_FIRST_BUFFER : $MACRO_CLOCK_BUFFER}]
    set buffer [odb::dbInst_create $block [$db findMaster $master] "clkbuf_macro_${index}_$stage_index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clknet_macro_${index}_$stage_index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($feed_x + $share * ($pin_x - $feed_x))}] [expr {int($feed_y + $share * ($pin_y - $feed_y))}]
    $buffer setPlacementStatus PLACED
  }
  $iterm connect $net
  puts [format "cts: %s/%s fed like %s %.1f um away through %d buffers, %.0f ps expected against %.0f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_distance $stages \
    $best_predicted $target]
  incr index
}
detailed_placement

# Scan chains on the tree
source $FLOW_DIR/scan_reorder.tcl
estimate_parasitics -placement
reorder_scan_chains $::env(FLOW_CHAINS_ORDER) $result_dir/chains.order $result_dir/chains_reorder.txt \
  $::env(FLOW_WBR_ORDER) [lindex [scene_names [lindex $MODES 0]] end]
puts [exec cat $result_dir/chains_reorder.txt]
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
unset_dont_use $HOLD_CELLS
repair_timing -hold -hold_margin $HOLD_MARGIN -hold_missed_only
set_dont_use $HOLD_CELLS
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
