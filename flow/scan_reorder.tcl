# Scan chains reordered on the clock tree, sourced by the clock tree stage
#
# The chains were stitched by location before the tree existed, so neighbours
# in a chain often sit on different leaves, and the skew between those leaves
# cost hold buffers on most scan-in paths. Each chain keeps its flops, its
# boundary cells, lockup latches and last flop; the flops between those fixed
# points are regrouped so that neighbours share a leaf, and the leaves are
# visited in an order in which the next one is clocked no later than the one
# before where the distance allows.

proc scan_plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers and inverters between a scan input and the cell that feeds it,
# short of the buffer on a scan_in port
proc scan_feed_buffers {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]] > 0} {
      break
    }
    lappend found $inst
    set net $input
  }
  return $found
}

# The net that a chain starts from: the output of the port's buffer, or the
# port's own net where it has none
proc scan_start_net {port} {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc reorder_scan_chains {order_in order_out report_file boundary_file scene} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Chains as stitched
  set boundary [dict create]
  set handle [open $boundary_file]
  foreach name [split [string trim [read $handle]] "\n"] {
    dict set boundary $name 1
  }
  close $handle
  set chains [dict create]
  set handle [open $order_in]
  foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line chain position kind name tree
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan reorder: $name of chain $chain is not in the layout"
    }
    dict lappend chains $chain [list $kind $inst $tree]
  }
  close $handle

  # Leaf net and arrival of each movable flop
  set arrival_of [dict create]
  set leaf_of [dict create]
  dict for {chain elements} $chains {
    foreach element $elements {
      lassign $element kind inst
      if {$kind ne "flop"} {
        continue
      }
      set clock_net [[$inst findITerm CLK] getNet]
      dict set leaf_of $inst [$clock_net getName]
      set times [dict values [clock_pin_arrivals [sta::db_to_sta_pin [$inst findITerm CLK]] $scene]]
      if {[llength $times] == 0} {
        error "scan reorder: no clock arrival at [scan_plain_name $inst]"
      }
      dict set arrival_of $inst [lindex $times 0]
    }
  }

  # Hold across leaves costs this many microns of tour for each ps that the
  # capturing flop is clocked after the launching one
  set penalty [expr {$::SCAN_REORDER_PENALTY * $dbu}]
  set feed_buffers {}
  set new_chains [dict create]
  set report [open $report_file w]
  puts $report [format "%-6s %7s %7s %12s %12s" chain cells leaves late_before late_after]
  dict for {chain elements} $chains {
    set count [llength $elements]
    set result {}
    set index 0
    while {$index < $count} {
      lassign [lindex $elements $index] kind inst
      set fixed [expr {$kind ne "flop" || [dict exists $boundary [scan_plain_name $inst]] || $index == $count - 1}]
      if {$fixed} {
        lappend result [lindex $elements $index]
        incr index
        continue
      }
      set segment {}
      while {$index < $count - 1} {
        lassign [lindex $elements $index] kind inst
        if {$kind ne "flop" || [dict exists $boundary [scan_plain_name $inst]]} {
          break
        }
        lappend segment [lindex $elements $index]
        incr index
      }

      # Leaves of the segment, visited greedily from the cell before it
      set groups [dict create]
      foreach element $segment {
        dict lappend groups [dict get $leaf_of [lindex $element 1]] $element
      }
      if {[llength $result] > 0} {
        set previous [lindex $result end 1]
        set point [scan_center $previous]
        set time [expr {[dict exists $arrival_of $previous] ? [dict get $arrival_of $previous] : 1e9}]
      } else {
        set point [scan_center [lindex $segment 0 1]]
        set time 1e9
      }
      while {[dict size $groups] > 0} {
        set best ""
        dict for {leaf members} $groups {
          set nearest -1
          foreach element $members {
            set d [scan_distance $point [scan_center [lindex $element 1]]]
            if {$nearest < 0 || $d < $nearest} {
              set nearest $d
            }
          }
          set late [expr {max(0.0, [dict get $arrival_of [lindex $members 0 1]] - $time)}]
          set cost [expr {$nearest + $penalty * $late}]
          if {$best eq "" || $cost < $best_cost} {
            set best $leaf
            set best_cost $cost
          }
        }
        set left [dict get $groups $best]
        dict unset groups $best
        while {[llength $left] > 0} {
          set pick 0
          set nearest -1
          set position 0
          foreach element $left {
            set d [scan_distance $point [scan_center [lindex $element 1]]]
            if {$nearest < 0 || $d < $nearest} {
              set nearest $d
              set pick $position
            }
            incr position
          }
          set element [lindex $left $pick]
          set left [lreplace $left $pick $pick]
          lappend result $element
          set point [scan_center [lindex $element 1]]
          set time [dict get $arrival_of [lindex $element 1]]
        }
      }
    }
    if {[llength $result] != $count} {
      error "scan reorder: chain $chain has $count cells before and [llength $result] after"
    }
    dict set new_chains $chain $result

    # Counts for the report
    set late_before 0
    set late_after 0
    foreach {list var} [list $elements late_before $result late_after] {
      set last ""
      foreach element $list {
        set inst [lindex $element 1]
        if {$last ne "" && [dict exists $arrival_of $last] && [dict exists $arrival_of $inst] &&
            [dict get $leaf_of $last] ne [dict get $leaf_of $inst] &&
            [dict get $arrival_of $inst] > [dict get $arrival_of $last]} {
          incr $var
        }
        set last $inst
      }
    }
    set leaves {}
    foreach element $result {
      if {[lindex $element 0] eq "flop"} {
        lappend leaves [dict get $leaf_of [lindex $element 1]]
      }
    }
    puts $report [format "%-6s %7d %7d %12d %12d" $chain $count [llength [lsort -unique $leaves]] $late_before $late_after]
  }
  close $report

  # Rewiring
  # Each cell's scan input takes the output of the cell before it, straight
  # from that cell, and buffers left without loads go.
  dict for {chain result} $new_chains {
    set net [scan_start_net [$block findBTerm "scan_in\[$chain\]"]]
    foreach element $result {
      lassign $element kind inst
      set input [$inst findITerm [expr {$kind eq "flop" ? "SI" : "D"}]]
      lappend feed_buffers {*}[scan_feed_buffers $input]
      $input disconnect
      $input connect $net
      set output [$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]]
      set net [$output getNet]
      if {$net eq "NULL"} {
        error "scan reorder: [scan_plain_name $inst] has no output net"
      }
    }
  }
  set removed 0
  set more 1
  while {$more} {
    set more 0
    set kept {}
    foreach inst [lsort -unique $feed_buffers] {
      set output [[$inst findITerm Y] getNet]
      set loads 0
      if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
          if {![$iterm isOutputSignal]} {
            incr loads
          }
        }
        incr loads [llength [$output getBTerms]]
      }
      if {$loads == 0} {
        [$inst findITerm A] disconnect
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        set more 1
      } else {
        lappend kept $inst
      }
    }
    set feed_buffers $kept
  }
  puts "scan reorder: $removed buffers without loads removed"

  set handle [open $order_out w]
  puts $handle "# chain position kind instance tree"
  dict for {chain result} $new_chains {
    set position 0
    foreach element $result {
      lassign $element kind inst tree
      if {$kind eq "flop"} {
        puts $handle "$chain $position flop [scan_plain_name $inst] $tree"
        incr position
      } else {
        puts $handle "$chain $position lockup [scan_plain_name $inst] $tree"
      }
    }
  }
  close $handle
}
