# Routing of the nets that an ECO changed, with every other wire held

set FLOW_DIR [file dirname [file normalize [info script]]]
source $FLOW_DIR/settings.tcl
source $FLOW_DIR/backend.tcl
set_thread_count $THREADS
set result_dir $::env(FLOW_RESULTS)
file mkdir $result_dir

# Scratch session
# The router loads routed nets as its own and moves them to make way, clock
# trunks included. Here every routed net becomes a special net with its wires
# as fixed shapes, so that only the changed nets, which have no wires, are
# routed. Their wires are then copied into the edited DEF by the splice step.
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]

set channel [open $::env(FLOW_CHANGED_NETS)]
set changed [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set changed $name 1
}
close $channel

set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[dict exists $changed [$net getName]]} {
    error "eco route: the changed net [$net getName] still has wires"
  }
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "eco route: [$net getName] has a via that is not the technology's"
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr unrouted
  }
}
puts "eco route: $held nets held, $unrouted nets to route ([dict size $changed] changed)"

# Global and detailed route of the changed nets
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
global_route -congestion_report_file $result_dir/congestion.rpt -verbose
detailed_route -output_drc $result_dir/route_drc.rpt -no_timing \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
write_def $result_dir/scratch.def

set drc [open $result_dir/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
puts "eco route: $markers markers from the detailed router"
if {$markers > 0} {
  error "eco route: the router left $markers markers"
}
