# Global and detailed routing, fill and final views of maritsa_vaf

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
read_db $::env(FLOW_CTS_DB)
set block [ord::get_db_block]

source $PLATFORM_DIR/setRC.tcl
set_wire_rc -clock -layer $CLOCK_RC_LAYER
set_dont_use $DONT_USE
set ::clock_tree_built 1
foreach mode $SETUP_MODES {
  add_mode $mode
}

# Global route
# Signals stay on M2 to M7 below the supply straps of M8 and M9. A quarter of
# each layer is held back for the detailed router, as the platform does. The
# stage stops here if congestion remains, since -allow_congestion is not given.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
global_route -congestion_report_file $result_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_timing_summary $result_dir/global_route.rpt

# Repair on the global routes, setup in the modes at speed and hold in all
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
foreach mode $MODES {
  if {$mode ni $SETUP_MODES} {
    add_mode $mode -global_routing
  }
}
repair_design
unset_dont_use $HOLD_CELLS
repair_timing -hold -hold_margin $HOLD_MARGIN_ROUTED -hold_missed_only
set_dont_use $HOLD_CELLS

# Hold cells can land on a path that is short of setup in the capture mode, so
# setup is repaired once more; that repair keeps hold.
repair_timing -setup -setup_margin $SETUP_MARGIN
detailed_placement
global_route -end_incremental -congestion_report_file $result_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
report_timing_summary $result_dir/global_route_repaired.rpt

# Antennas
# The kit's LEF has no antenna rules, so this finds nothing on ASAP7; it stays
# for the rules of any later kit.
repair_antennas -iterations $ANTENNA_ITERATIONS -ratio_margin $ANTENNA_MARGIN
check_antennas -report_file $result_dir/antenna.rpt

# Detailed route
detailed_route -output_drc $result_dir/route_drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

# Fill and supplies
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Final views
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $result_dir/$DESIGN_NAME.odb
write_def $result_dir/$DESIGN_NAME.def
write_verilog -remove_cells [concat [list $TAP_CELL] $FILL_CELLS] $result_dir/$DESIGN_NAME.v

set drc [open $result_dir/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
puts "route: $markers markers from the detailed router"

# Timing on the extracted wires
# The timer takes extracted values only through a SPEF, which serves every scene.
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $result_dir/$DESIGN_NAME.spef
read_spef $result_dir/$DESIGN_NAME.spef
report_timing_summary $result_dir/timing.rpt
report_clock_spread $result_dir/clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/drv.rpt
report_design_area
