# Port registers far from the clk mean, moved to a sibling leaf
#
# Sourced by release 1.2's ECO round (eco_ports.tcl). A clk
# register on a port path that stands more than PORT_LEAF_LIMIT ps from the mean arrival
# at SS is moved to the leaf buffer, among the leaves below the same clock gate or clock
# switch, whose sinks arrive closest to the mean and that lies within PORT_LEAF_REACH um. The
# ECO round then routes both leaf nets again.

set PORT_LEAF_LIMIT 25.0
set PORT_LEAF_REACH 40.0
set leaf_scene func_slow

proc sink_arrivals {net scene} {
  set times {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isBlock] == 0
        && [[$iterm getMTerm] getName] eq "CLK"} {
      dict for {clock time} [clock_pin_arrivals [sta::db_to_sta_pin $iterm] $::leaf_scene] {
        lappend times $time
      }
    }
  }
  return $times
}

# Buffers and inverters of a tree, from the net below a gate or switch down to its leaves
proc tree_leaves {net} {
  set leaves {}
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set below [$output getNet]
      if {[llength [sink_arrivals_pins $below]] > 0} {
        lappend leaves $inst
      }
      lappend stack $below
    }
  }
  return $leaves
}

proc sink_arrivals_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean clk arrival over the registers, as the port budgets count it
set clk_times {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  dict for {clock time} [clock_pin_arrivals $pin $leaf_scene] {
    if {$clock eq "clk"} {
      lappend clk_times $time
    }
  }
}
set clk_mean [mean $clk_times]

# Registers on port paths
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ni [concat $clock_ports $STATIC_INPUTS]} {
    lappend data_inputs $port
  }
}
set port_cells [dict create]
foreach cell [get_fanout -from $data_inputs -endpoints_only -flat -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -flat -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}

set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}

set dbu [$block getDbUnitsPerMicron]
set moved_registers 0
dict for {name -} $port_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"
      || ![dict exists $register_pins "$name/CLK"]} {
    continue
  }
  set arrivals [clock_pin_arrivals [sta::db_to_sta_pin $clock_pin] $leaf_scene]
  if {![dict exists $arrivals clk]} {
    continue
  }
  set arrival [dict get $arrivals clk]
  if {abs($arrival - $clk_mean) <= $PORT_LEAF_LIMIT} {
    continue
  }

  # Leaves below the same gate or switch
  set leaf_net [$clock_pin getNet]
  set leaf [[$leaf_net getFirstOutput] getInst]
  set top $leaf
  while {[regexp {^(BUF|INV)} [[$top getMaster] getName]]} {
    set driver [[[$top findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set top [$driver getInst]
  }
  set top_net [[$top getFirstOutput] getNet]
  lassign [$inst getLocation] x y
  set best ""
  set best_offset [expr {abs($arrival - $clk_mean)}]
  foreach sibling [tree_leaves $top_net] {
    if {$sibling eq $leaf} {
      continue
    }
    set output [$sibling getFirstOutput]
    lassign [$sibling getLocation] sx sy
    if {(abs($sx - $x) + abs($sy - $y)) / double($dbu) > $PORT_LEAF_REACH} {
      continue
    }
    set times [sink_arrivals [$output getNet] $leaf_scene]
    if {[llength $times] == 0} {
      continue
    }
    set offset [expr {abs([mean $times] - $clk_mean)}]
    if {$offset < $best_offset} {
      set best [$output getNet]
      set best_offset $offset
    }
  }
  if {$best eq ""} {
    puts "port leaves: $name at [format %.1f [expr {$arrival - $clk_mean}]] ps from the mean has no nearer leaf"
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  incr moved_registers
  puts "port leaves: $name from [$leaf_net getName] ([format %+.1f [expr {$arrival - $clk_mean}]] ps) to [$best getName] (sinks [format %.1f $best_offset] ps from the mean)"
}
puts "port leaves: clk mean [format %.1f $clk_mean] ps at $leaf_scene, $moved_registers registers moved"
