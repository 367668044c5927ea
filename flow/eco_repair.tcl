# Timing and hold repair of the edited maritsa_vaf, timed on extracted wires

set FLOW_DIR [file dirname [file normalize [info script]]]
source $FLOW_DIR/settings.tcl
source $FLOW_DIR/backend.tcl
source $FLOW_DIR/eco_procs.tcl
set_thread_count $THREADS
set result_dir $::env(FLOW_RESULTS)
file mkdir $result_dir

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_libraries
read_db $::env(FLOW_ROUTE_DB)
set block [ord::get_db_block]

source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $result_dir/routed.spef
foreach corner $CORNERS {
  read_spef -name $corner $result_dir/routed.spef
}
set ::clock_tree_built 1
foreach mode $MODES {
  add_mode $mode spef
}
report_timing_summary $result_dir/before.rpt

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

set cells_before [cell_state]
set nets_before [net_state]

# Repair
# Fill covers every free site, so it is taken up first, and every cell that
# stands is locked, because the repair otherwise shifts neighbours to make room
# for its cells. Setup is repaired only below the base's margin, since the
# ECO's paths are short, and hold only where it misses the ECO's margin, so
# that cells that meet stay.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $FILL_CELLS} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Sign-off read hold at bank 2's address pins 3.3 ps below the router's extraction on the
# tenth run's layout (+6.3 against +9.6 ps at FF), so the ECO repairs hold to 12 ps,
# which keeps release 1.1's +7.6 ps at sign-off with a picosecond to spare.
set ECO_HOLD_MARGIN 12
set setup [worst_slack max]
set hold [worst_slack min]
puts "eco repair: worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps before repair"
if {$setup < $SETUP_MARGIN} {
  repair_timing -setup -setup_margin $SETUP_MARGIN
}
if {$hold < $ECO_HOLD_MARGIN} {
  unset_dont_use $HOLD_CELLS
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -hold_missed_only
  set_dont_use $HOLD_CELLS
}

# New and resized cells are legalized with the others still locked
set changed_cells {}
dict for {name state} [cell_state] {
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    lappend changed_cells $name
    [$block findInst $name] setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set boxes {}
foreach name $changed_cells {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach entry $fill {
  lassign $entry name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  if {[overlaps [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]] $boxes]} {
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO_REPAIR_FILL_ $FILL_CELLS
global_connect
check_placement -verbose

# Nets to route again
set moved [dict create]
dict for {name state} [cell_state] {
  if {[regexp {^(FILLER|DECAP)} [lindex $state 0]]} {
    continue
  }
  if {![dict exists $cells_before $name] || [lrange [dict get $cells_before $name] 1 end] ne [lrange $state 1 end]} {
    dict set moved $name 1
  }
}
set rerouted {}
dict for {name pins} [net_state] {
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $moved [lindex [split $pin /] 0]]} {
      set changed 1
    }
  }
  if {$changed} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
set new_insts [lmap name $changed_cells {$block findInst $name}]
set rerouted [concat $rerouted [release_wires_over $new_insts]]
set channel [open $result_dir/changed_nets.txt w]
puts -nonewline $channel [join [lsort $rerouted] "\n"]
close $channel
puts "eco repair: [llength $changed_cells] cells new or resized, [llength $rerouted] nets to route again"
report_timing_summary $result_dir/after.rpt

write_db $result_dir/$DESIGN_NAME.odb
write_def $result_dir/$DESIGN_NAME.def
