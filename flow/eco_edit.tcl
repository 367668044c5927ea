# Functional edit of the routed maritsa_vaf: new cells, clock and scan joins, placement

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
read_db $::env(FLOW_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Cells and nets as they stand
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}

proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set state [$net getName] [net_pins $net]
    }
  }
  return $state
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

set nets_before [net_state]
set cells_before [cell_state]

# Commands of the generated edit
set new_cells {}
set new_registers {}
set register_nets [dict create]
set register_siblings [dict create]
set plain_names [dict create]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Names read from a netlist are kept with their brackets escaped, so new cells
# and nets are named the same way.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc create_inst {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "eco: an instance $name exists already"
  }
  return [odb::dbInst_create [ord::get_db_block] $master [db_name $name]]
}

proc eco_new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco: a net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] [db_name $name]
}

proc eco_new_register {name key master} {
  set inst [create_inst $name $master]
  set net [odb::dbNet_create [ord::get_db_block] [db_name $key]]
  [$inst findITerm QN] connect $net
  lappend ::new_registers $inst
  lappend ::new_cells $inst
  dict set ::plain_names $inst $name
  dict set ::register_nets $key $net
}

proc eco_new_cell {name master} {
  lappend ::new_cells [create_inst $name $master]
}

proc eco_net {name} {
  return [find_net $name]
}

proc eco_register_net {key} {
  return [dict get $::register_nets $key]
}

proc eco_connect {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  $iterm connect $net
}

proc eco_reconnect {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc eco_register_siblings {name siblings} {
  dict set ::register_siblings $name $siblings
}

proc eco_remove_register {name} {
  odb::dbInst_destroy [find_inst $name]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master isCore] && ![regexp {^(DFF|SDF|DLL|DHL|ICG|TAPCELL|FILLER|DECAP|TIE)} [$master getName]]}]
}

# Logic cells whose outputs drive nothing
proc dead_cells {} {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_logic $inst]} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set loaded 1
      }
    }
    if {!$loaded} {
      lappend dead [$inst getName]
    }
  }
  return $dead
}

set dead_before [dead_cells]
source $::env(FLOW_EDIT)

# Sweep
# Gates that fed only the old logic of a changed pin are removed, level by
# level, and so are the nets that are left with no pin.
set swept {}
while 1 {
  set dead [lmap name [dead_cells] {expr {$name in $dead_before ? [continue] : $name}}]
  if {[llength $dead] == 0} {
    break
  }
  foreach name $dead {
    set inst [find_inst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    lappend swept $name
  }
}
puts "eco: [llength $new_cells] cells added, [llength $swept] swept"

# First places
# A new cell starts at the centre of the placed cells on its nets; three passes
# let cells that only meet new cells follow them.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  return $points
}

for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_cells {
    set points [placed_neighbours $inst]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# Clock and scan enable
# A new flop takes the clock net of the nearest flop that shares its clock in
# the new netlist, at a gate's output or a tree leaf, so the trees keep their
# cells and levels. It takes that flop's scan enable too.
set scan_after [dict create]
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  set best ""
  set plain [dict get $plain_names $inst]
  foreach name [dict get $register_siblings $plain] {
    set sibling [find_inst $name]
    lassign [$sibling getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sibling
      set best_name $name
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  dict set scan_after $plain $best_name
  puts "eco: [$inst getName] joins the clock net [[[$best findITerm CLK] getNet] getName] of [$best getName]"
}

# Placement
# Fill covers every free site, so it is taken up for legalization with every
# other cell locked. Fill that no new cell overlaps goes back under its own
# name, and new fill closes the gaps that are left.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $FILL_CELLS} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
foreach entry $fill {
  odb::dbInst_destroy [find_inst [lindex $entry 0]]
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set new_boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_removed {}
foreach entry $fill {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  set box [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
  if {[overlaps $box $new_boxes]} {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set fill_before [llength [$block getInsts]]
filler_placement -prefix ECO_FILL_ $FILL_CELLS
puts "eco: [llength $fill_removed] fill cells removed under new cells, [expr {[llength [$block getInsts]] - $fill_before}] added in the gaps"
global_connect
check_placement -verbose

# Scan
# A new flop joins the chain of the flop whose clock it took, just behind it,
# so both sit on one tree and no lockup latch is needed.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SI" && [regexp {^SDF} $master]) || ($pin eq "D" && [regexp {^DLL} $master])} {
      return $iterm
    }
  }
  return ""
}

set order_file [open $::env(FLOW_CHAINS_ORDER)]
set order_lines [split [string trim [read $order_file]] "\n"]
close $order_file
set header [lindex $order_lines 0]
set chains [dict create]
set tree_of [dict create]
foreach line [lrange $order_lines 1 end] {
  lassign $line chain position kind name tree
  dict lappend chains $chain [list $kind $name $tree]
}

dict for {name previous_name} $scan_after {
  set inst [find_inst $name]
  set previous [find_inst $previous_name]
  set link [[$previous findITerm QN] getNet]
  set successor [scan_successor $link]
  if {$successor eq ""} {
    error "eco: $previous_name drives no scan input, so $name cannot join its chain"
  }
  $successor disconnect
  $successor connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $link
  set placed 0
  dict for {chain entries} $chains {
    set index [lsearch -index 1 -exact $entries $previous_name]
    if {$index >= 0} {
      set tree [lindex $entries $index 2]
      dict set chains $chain [linsert $entries [expr {$index + 1}] [list flop $name $tree]]
      set placed 1
      puts "eco: $name joins chain $chain after $previous_name"
      break
    }
  }
  if {!$placed} {
    error "eco: $previous_name is in no chain of $::env(FLOW_CHAINS_ORDER)"
  }
}

set order_file [open $result_dir/chains.order w]
puts $order_file $header
set lengths {}
dict for {chain entries} $chains {
  # Positions count flops, and a lockup latch takes the position of the flop behind it
  set flops 0
  foreach entry $entries {
    lassign $entry kind name tree
    puts $order_file "$chain $flops $kind $name $tree"
    if {$kind eq "flop"} {
      incr flops
    }
  }
  lappend lengths $flops
}
close $order_file
set lengths_file [open $result_dir/chain_lengths.hex w]
foreach length $lengths {
  puts $lengths_file [format %04x $length]
}
close $lengths_file
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "eco: chains of %d to %d flops, mean %.2f, longest %.2f%% over it" \
  [tcl::mathfunc::min {*}$lengths] $longest $mean [expr {100.0 * ($longest / $mean - 1.0)}]]
if {$longest > 1.02 * $mean} {
  error "eco: the longest chain is more than 2% over the mean"
}

# Nets to route again
# A net is routed again when its pins changed or one of its cells moved. Its
# wires are taken up here, and the routing stage routes it with the others held.
set cells_after [cell_state]
set moved [dict create]
dict for {name state} $cells_after {
  if {[regexp {^(FILLER|DECAP)} [lindex $state 0]]} {
    continue
  }
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set moved $name 1
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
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
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
# Wires over the new cells
set released [release_wires_over $new_cells]
set rerouted [concat $rerouted $released]
puts "eco: [llength $released] nets over the new cells routed again too"

set channel [open $result_dir/changed_nets.txt w]
puts $channel [join [lsort $rerouted] "\n"]
close $channel
set channel [open $result_dir/edit.txt w]
puts $channel "added [llength $new_cells]"
puts $channel "new_registers [llength $new_registers]"
puts $channel "swept [llength $swept]"
puts $channel "fill_removed [llength $fill_removed]"
puts $channel "nets_to_route [llength $rerouted]"
foreach name $swept {
  puts $channel "swept_cell $name"
}
foreach name $fill_removed {
  puts $channel "removed_fill $name"
}
close $channel
puts "eco: [llength $rerouted] nets to route"

write_db $result_dir/$DESIGN_NAME.odb
write_def $result_dir/$DESIGN_NAME.def
write_verilog -remove_cells [concat [list $TAP_CELL] $FILL_CELLS] $result_dir/$DESIGN_NAME.v
