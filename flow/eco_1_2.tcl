# Incremental repair of the routed maritsa_vaf, release 1.2
#
# Release 1.1's round (eco.tcl, frozen with it) with a hold margin of 12 ps, since release
# 1.2's first layout read +7.5 ps at FF after repair to 10 ps, and with the last setup
# paths sized up to a margin of 36 ps, before and after hold repair.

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
read_db $::env(FLOW_ROUTE_DB)
set block [ord::get_db_block]

# The router's extraction, read for each corner, since the kit has one set of wire rules
foreach corner $CORNERS {
  read_spef -name $corner $::env(FLOW_SPEF)
}

source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set ::clock_tree_built 1
foreach mode $MODES {
  add_mode $mode spef
}
report_timing_summary $result_dir/before.rpt

# Cells and nets as they stand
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
# Only what fails is repaired, because hold repair would otherwise pad ends
# that already meet their margin. Cells that stand are locked around
# legalization, so that only new and resized cells move.
remove_fillers
global_route -start_incremental
repair_design
if {[worst_slack max] < 0} {
  repair_timing -setup -setup_margin $SETUP_MARGIN
}

# Last setup misses
# Repair leaves a few paths where a signal fans out through small buffers and
# inverters. Every buffer and inverter on a path that is short of ECO_SETUP_MARGIN
# is sized up by about three times its drive, at most twice. The margin keeps
# release 1.0's +33.2 ps at sign-off, whose extraction reads setup 4 to 6 ps above
# the router's.
set ECO_SETUP_MARGIN 36

proc size_up_setup_paths {margin} {
  for {set round 0} {$round < 2 && [worst_slack max] < $margin} {incr round} {
    set resized [dict create]
    foreach scene [scene_names] {
      foreach path [find_timing_paths -path_delay max -scenes $scene -slack_max $margin \
                      -group_path_count $::ECO_PATHS -endpoint_path_count 1] {
        foreach point [get_property $path points] {
          set inst [get_cells -quiet -of_objects [get_property $point pin]]
          if {$inst eq "" || [dict exists $resized [get_full_name $inst]]} {
            continue
          }
          if {[regexp {^((?:INV|BUF)x\w+?)_(ASAP7_75t_\w+)$} [get_property $inst ref_name] -> size flavour]
              && [dict exists $::ECO_UPSIZE $size]} {
            replace_cell $inst [dict get $::ECO_UPSIZE $size]_$flavour
            dict set resized [get_full_name $inst] 1
          }
        }
      }
    }
    puts "eco: round [expr {$round + 1}] sized up [dict size $resized] buffers and inverters"
    if {[dict size $resized] == 0} {
      break
    }
  }
}

proc repair_hold_misses {margin} {
  if {[worst_slack min] < $margin} {
    unset_dont_use $::HOLD_CELLS
    repair_timing -hold -hold_margin $margin -hold_missed_only
    set_dont_use $::HOLD_CELLS
  }
}

size_up_setup_paths $ECO_SETUP_MARGIN

# Sign-off's extraction reads hold up to 2.6 ps below the router's (+7.5 against
# +10.1 ps at FF on release 1.2's first layout), so this round repairs to 12 ps.
# Hold cells can take the setup margin back, so the sizing runs again after them,
# and hold once more for any end that the sizing took below its margin.
set ECO_HOLD_MARGIN 12
repair_hold_misses $ECO_HOLD_MARGIN
size_up_setup_paths $ECO_SETUP_MARGIN
repair_hold_misses $ECO_HOLD_MARGIN
puts [format "eco: worst setup %.1f ps" [worst_slack max]]

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of the nets whose pins changed or moved are taken up and routed again
set cells_after [cell_state]
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set moved $name 1
  }
}
set rerouted 0
dict for {name pins} [net_state] {
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  if {!$changed} {
    foreach pin $pins {
      if {[dict exists $moved [lindex [split $pin /] 0]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: [dict size $moved] cells new, resized or moved, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $result_dir/congestion.rpt

detailed_route -output_drc $result_dir/route_drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

write_db $result_dir/$DESIGN_NAME.odb
write_def $result_dir/$DESIGN_NAME.def
write_verilog -remove_cells [concat [list $TAP_CELL] $FILL_CELLS] $result_dir/$DESIGN_NAME.v

# Timing on the extracted wires
# These wires are the router's extraction, not sign-off's.
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $result_dir/$DESIGN_NAME.spef
foreach corner $CORNERS {
  read_spef -name $corner $result_dir/$DESIGN_NAME.spef
}
report_timing_summary $result_dir/timing.rpt
