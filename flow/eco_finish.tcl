# Netlist, extraction and timing of the finished ECO layout

set FLOW_DIR [file dirname [file normalize [info script]]]
source $FLOW_DIR/settings.tcl
source $FLOW_DIR/backend.tcl
set_thread_count $THREADS
set result_dir $::env(FLOW_RESULTS)

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_libraries
read_db $result_dir/$DESIGN_NAME.odb
write_verilog -remove_cells [concat [list $TAP_CELL] $FILL_CELLS] $result_dir/$DESIGN_NAME.v

# Timing on the router's extraction, not sign-off's
source $PLATFORM_DIR/setRC.tcl
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $result_dir/$DESIGN_NAME.spef
foreach corner $CORNERS {
  read_spef -name $corner $result_dir/$DESIGN_NAME.spef
}
set ::clock_tree_built 1
foreach mode $MODES {
  add_mode $mode spef
}
report_timing_summary $result_dir/timing.rpt
report_clock_spread $result_dir/clocks.rpt
