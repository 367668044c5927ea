# Scan chains of maritsa_vaf, stitched by location after global placement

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
read_db $::env(FLOW_PLACE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Clock trees
# A flop's tree is found by walking its clock net up through clock gates,
# buffers and inverters to the clock switch or the port that drives it.
proc clock_root {net} {
  global root_of
  set start $net
  while {![info exists root_of($net)]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      set root_of($net) [expr {[llength $bterms] > 0 ? [[lindex $bterms 0] getName] : "undriven [$net getName]"}]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input [$inst findITerm A]
    } else {
      regexp {^(u_\w+_switch)\.} [$inst getName] -> root_of($net)
      if {![info exists root_of($net)]} {
        set root_of($net) [$inst getName]
      }
      break
    }
    if {[$input getNet] eq "NULL"} {
      set root_of($net) "unclocked [$inst getName]"
      break
    }
    set net [$input getNet]
  }
  set root_of($start) $root_of($net)
  return $root_of($net)
}

# Instance names as the Verilog netlist writes them
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The count flops nearest to a point
proc nearest {flops point count} {
  set ranked {}
  foreach flop $flops {
    lappend ranked [list [distance $::place($flop) $point] $flop]
  }
  return [lmap item [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $item 1}]
}

# Nearest-neighbour tour from a point
proc tour {flops point} {
  set order {}
  set left $flops
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    lassign $point x y
    foreach flop $left {
      lassign $::place($flop) fx fy
      set d [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set flop [lindex $left $best]
    lappend order $flop
    set left [lreplace $left $best $best]
    set point $::place($flop)
  }
  return $order
}

# Flops split over chains by recursive bisection along the longer side, each
# chain taking as many as it has room for
proc bisect {flops chains} {
  if {[llength $chains] == 1} {
    return [list [lindex $chains 0] $flops]
  }
  set half [expr {[llength $chains] / 2}]
  set first [lrange $chains 0 [expr {$half - 1}]]
  set count 0
  foreach chain $first {
    incr count [room $chain]
  }
  set xs [lmap flop $flops {lindex $::place($flop) 0}]
  set ys [lmap flop $flops {lindex $::place($flop) 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap item [lsort -integer -index 0 [lmap flop $flops {list [lindex $::place($flop) $axis] $flop}]] {lindex $item 1}]
  return [concat [bisect [lrange $sorted 0 [expr {$count - 1}]] $first] \
                 [bisect [lrange $sorted $count end] [lrange $chains $half end]]]
}

proc untaken {flops} {
  set left {}
  foreach flop $flops {
    if {![info exists ::taken($flop)]} {
      lappend left $flop
    }
  }
  return $left
}

proc room {chain} {
  return [expr {$::capacity($chain) - [llength $::members($chain)]}]
}

proc chain_end {chain} {
  if {[llength $::members($chain)] > 0} {
    return $::place([lindex $::members($chain) end])
  }
  return $::port_place($chain)
}

# Scan flops and their trees
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set total [llength $flops]
if {$total < $SCAN_CHAINS} {
  error "scan: only $total scan flops for $SCAN_CHAINS chains"
}
set tree_count [dict create]
foreach flop $flops {
  set tree($flop) [clock_root [[$flop findITerm CLK] getNet]]
  set place($flop) [center [$flop getBBox]]
  dict incr tree_count $tree($flop)
}
dict for {name count} $tree_count {
  if {[regexp {^(undriven|unclocked)} $name]} {
    error "scan: $count flops with no clock tree, $name"
  }
  puts "scan: $count flops on the tree of $name"
}
set main_tree [lindex [lsort -stride 2 -index 1 -integer -decreasing $tree_count] 0]

for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan: no port scan_in\[$chain\]"
  }
  set port_place($chain) [center [$port getBBox]]
}

# Chain lengths differ by one flop at most
set base [expr {$total / $SCAN_CHAINS}]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set capacity($chain) [expr {$base + ($chain < $total % $SCAN_CHAINS ? 1 : 0)}]
  set members($chain) {}
}

# Boundary register
# The wrapper cells lead chains 0 and 1 in their serial order from TDI, split
# evenly, so that the parallel wrapper instructions load them through those two.
set order_file [open $::env(FLOW_WBR_ORDER)]
set boundary {}
foreach name [split [string trim [read $order_file]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![info exists tree($inst)]} {
    error "scan: boundary cell $name is no scan flop of the layout"
  }
  lappend boundary $inst
  set taken($inst) 1
}
close $order_file
set boundary_chains 2
set half [expr {([llength $boundary] + 1) / 2}]
if {$half > $capacity(1)} {
  error "scan: [llength $boundary] boundary cells do not fit in two chains of $capacity(1) flops"
}
set members(0) [lrange $boundary 0 [expr {$half - 1}]]
set members(1) [lrange $boundary $half end]
puts "scan: [llength $boundary] boundary cells lead chains 0 and 1"

# Flops of the smaller trees
# They follow the boundary chain whose tail is on their tree, so that the APB
# cells run on into the APB slave, and fill later chains from the start where
# that chain is full. Each change of tree costs a lockup latch.
set last_tree $tree([lindex $boundary end])
set minor_trees [lsort -stride 2 -index 1 -integer -decreasing [dict remove $tree_count $main_tree]]
if {[dict exists $minor_trees $last_tree]} {
  set minor_trees [dict merge [dict create $last_tree 0] $minor_trees]
}
set cursor [list [expr {$boundary_chains - 1}]]
for {set chain $boundary_chains} {$chain < $SCAN_CHAINS} {incr chain} {
  lappend cursor $chain
}
foreach name [dict keys $minor_trees] {
  set left {}
  foreach flop $flops {
    if {$tree($flop) eq $name && ![info exists taken($flop)]} {
      lappend left $flop
    }
  }
  while {[llength $left] > 0} {
    while {[room [lindex $cursor 0]] == 0} {
      set cursor [lrange $cursor 1 end]
    }
    set chain [lindex $cursor 0]
    set picked [nearest $left [chain_end $chain] [room $chain]]
    lappend members($chain) {*}[tour $picked [chain_end $chain]]
    foreach flop $picked {
      set taken($flop) 1
    }
    set left [untaken $left]
  }
}

# Flops of the main tree
# The boundary chains take the flops nearest their tails, and the other chains
# share the rest by region.
set left {}
foreach flop $flops {
  if {![info exists taken($flop)]} {
    lappend left $flop
  }
}
for {set chain 0} {$chain < $boundary_chains} {incr chain} {
  if {[room $chain] == 0} {
    continue
  }
  set picked [nearest $left [chain_end $chain] [room $chain]]
  lappend members($chain) {*}[tour $picked [chain_end $chain]]
  foreach flop $picked {
    set taken($flop) 1
  }
  set left [untaken $left]
}
set open_chains {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  if {[room $chain] > 0} {
    lappend open_chains $chain
  }
}
foreach {chain picked} [bisect $left $open_chains] {
  lappend members($chain) {*}[tour $picked [chain_end $chain]]
}

# Chain ends
# A chain must not end on the first stage of a synchronizer, whose output would
# then reach scan_out in every mode. That stage is a flop whose data comes
# straight from a register on another tree.
proc data_source_tree {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    set clock [$inst findITerm CLK]
    if {[regexp {^(DFF|SDF)} $master] && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
      return [clock_root [$clock getNet]]
    }
    return ""
  }
  return ""
}

proc synchronizer_stage {flop} {
  set source [data_source_tree $flop]
  return [expr {$source ne "" && $source ne $::tree($flop)}]
}

for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set last [expr {[llength $members($chain)] - 1}]
  for {set index $last} {$index > 0 && [synchronizer_stage [lindex $members($chain) $index]]} {incr index -1} {}
  if {$index != $last} {
    set flop [lindex $members($chain) $index]
    set members($chain) [linsert [lreplace $members($chain) $index $index] end $flop]
    puts "scan: chain $chain ends on [plain_name $flop], not on a synchronizer's first stage"
  }
}

# Stitching
# SDFH has only QN, so each flop inverts: a chain of odd length gives scan_out
# the complement of scan_in. Lockup latches pass the data unchanged.
set tie_net [$block findNet scan_si_tie]
set lockups 0
set report [open $result_dir/chains.txt w]
set order [open $result_dir/chains.order w]
puts $order "# chain position kind instance tree"
puts $report [format "%-6s %7s %8s %8s %11s  %s" chain flops lockups inverts length_um "first ... last"]
set lengths {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set position 0
  set chain_lockups 0
  set wire 0
  set point $port_place($chain)
  foreach flop $members($chain) {
    if {$previous ne "" && $tree($flop) ne $tree($previous)} {
      set latch [odb::dbInst_create $block [$db findMaster $LOCKUP_MASTER] "scan_lockup_${chain}_$chain_lockups"]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
      [$latch findITerm Q] connect $net
      puts $order "$chain $position lockup [plain_name $latch] $tree($previous)"
      incr chain_lockups
      incr lockups
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      [$flop findITerm QN] connect $net
    }
    puts $order "$chain $position flop [plain_name $flop] $tree($flop)"
    set wire [expr {$wire + [distance $point $place($flop)]}]
    set point $place($flop)
    set previous $flop
    incr position
  }

  # scan_out is gated by scan_en, so that it stays low outside shift as in the
  # RTL, and the chain's last flop, which holds data, never shows at the pin.
  set gate [odb::dbInst_create $block [$db findMaster $SCAN_OUT_GATE] "scan_out_gate_$chain"]
  lassign [$previous getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
  set net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $net

  # scan_out keeps the buffer that synthesis put on it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster $SCAN_OUT_BUFFER] "scan_out_buffer_$chain"]
    lassign [$previous getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set wire [expr {$wire + [distance $point [center [$port getBBox]]]}]

  set length [llength $members($chain)]
  lappend lengths $length
  puts $report [format "%-6d %7d %8d %8s %11.1f  %s ... %s" $chain $length $chain_lockups \
    [expr {$length % 2 ? "yes" : "no"}] [expr {double($wire) / [$block getDbUnitsPerMicron]}] \
    [plain_name [lindex $members($chain) 0]] [plain_name $previous]]
}

# The tie that held SI low is no longer read
if {$tie_net ne "NULL"} {
  set readers 0
  foreach iterm [$tie_net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr readers
    }
  }
  if {$readers == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  } else {
    error "scan: $readers pins still read the SI tie"
  }
}

set mean [expr {double($total) / $SCAN_CHAINS}]
set longest [tcl::mathfunc::max {*}$lengths]
puts $report [format "\n%d flops in %d chains of %d to %d, mean %.2f, longest %.2f%% over it, %d lockup latches" \
  $total $SCAN_CHAINS [tcl::mathfunc::min {*}$lengths] $longest $mean [expr {100.0 * ($longest / $mean - 1.0)}] $lockups]
close $report
close $order

set lengths_file [open $result_dir/chain_lengths.hex w]
foreach length $lengths {
  puts $lengths_file [format %04x $length]
}
close $lengths_file

# Legal placement of the lockup latches and buffers
detailed_placement
check_placement

write_db $result_dir/$DESIGN_NAME.odb
write_def $result_dir/$DESIGN_NAME.def
write_verilog -remove_cells [list $TAP_CELL] $result_dir/$DESIGN_NAME.v

set report [open $result_dir/chains.txt]
puts [read $report]
close $report
if {$longest > 1.02 * $mean} {
  error "scan: the longest chain is more than 2% over the mean"
}
