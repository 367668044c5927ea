# A routed DEF read back into a database, with its wiring checked

set FLOW_DIR [file dirname [file normalize [info script]]]
source $FLOW_DIR/settings.tcl
source $FLOW_DIR/backend.tcl
set_thread_count $THREADS
set result_dir $::env(FLOW_RESULTS)

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# The kit's layer and via resistances, which the earlier stages' databases hold and a
# database read from LEF and DEF lacks
source $PLATFORM_DIR/setRC.tcl

# A DEF keeps the supply connections but not the rules that made them, which later
# stages need for the cells that they add.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Fill that the ECO stages put back or added is marked as fill, as the router's own is,
# so that utilization leaves it out.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $FILL_CELLS} {
    $inst setSourceType DIST
  }
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
detailed_route -check_only -output_drc $result_dir/check_drc.rpt -verbose 1
set drc [open $result_dir/check_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
puts "eco route: $markers markers in the spliced layout"
if {$markers > 0} {
  error "eco route: the spliced layout has $markers markers"
}
write_db $result_dir/$DESIGN_NAME.odb
write_def $result_dir/$DESIGN_NAME.def
