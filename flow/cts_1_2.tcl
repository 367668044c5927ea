# Clock trees of release 1.2: release 1.1's stage (cts.tcl, frozen with it) with stronger
# clock gates, larger leaf clusters, merged ungated leaves and spaced clock wires
#
# On release 1.2's placement the tree builder reached the gates about 20 ps later than on
# release 1.1's, and behind the ICGx2 gates each gated branch took a buffer ahead of its
# leaves, to which the ungated branches were padded. An ICGx5 drives the leaves itself. The
# settings are changed once cts.tcl has read them, at its first command.

rename set_thread_count release_set_thread_count
proc set_thread_count {args} {
  rename set_thread_count {}
  rename release_set_thread_count set_thread_count
  set ::CLOCK_GATE_MASTER ICGx5_ASAP7_75t_SL
  set ::CLOCK_CLUSTER_SIZE 56
  set ::CLOCK_CLUSTER_DIAMETER 110
  set_thread_count {*}$args
}

# Merged ungated leaves
# The registers that no unit clock gate stops (about 1,400 of clk's 14,700) are clocked in
# every cycle, so each leaf buffer above them spends its power in every cycle. On release
# 1.2's placement the tree builder split them into 86 leaves of 16 registers on average,
# most of them only a few microns across, where release 1.1's tree drove about as many
# registers from 52 leaves. Leaves under one driver are joined while the joined leaf drives
# at most CLOCK_LEAF_MERGE_SINKS registers within CLOCK_LEAF_MERGE_SPAN um (a BUFx8 leaf of
# release 1.1 drove up to 40). Their registers keep the driver's arrival, plus the few ps
# that the larger load adds.
set CLOCK_LEAF_MERGE_SINKS 48
set CLOCK_LEAF_MERGE_SPAN 50

# Leaf buffers that drive only register clock pins, found from the core clock
# switch's output down to the first unit clock gate, by the net that drives them.
proc ungated_clock_leaves {net leaves_name} {
  upvar 1 $leaves_name leaves
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUF} $master]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    set points {}
    set leaf 1
    foreach load [$out getITerms] {
      if {[$load isOutputSignal]} continue
      set load_master [[$load getInst] getMaster]
      if {[regexp {^(BUF|INV|ICG|AO21)} [$load_master getName]] || [$load_master isBlock]} {
        set leaf 0
        break
      }
      set box [[$load getInst] getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
    if {$leaf && [llength $points] > 0} {
      dict lappend leaves [$net getName] [list $inst $points]
    } elseif {!$leaf} {
      ungated_clock_leaves $out leaves
    }
  }
}

proc merge_clock_leaves {root_inst max_sinks max_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [dict create]
  ungated_clock_leaves [[[$block findInst $root_inst] findITerm Y] getNet] leaves
  set found 0
  set removed 0
  dict for {parent group_leaves} $leaves {
    incr found [llength $group_leaves]
    # Greedy: join the two groups whose registers then span least, while the
    # joined group holds at most max_sinks registers within max_span um
    set groups [lmap leaf $group_leaves {list [list [lindex $leaf 0]] [lindex $leaf 1]}]
    while {1} {
      set best ""
      for {set i 0} {$i < [llength $groups]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
          set points [concat [lindex $groups $i 1] [lindex $groups $j 1]]
          if {[llength $points] > $max_sinks} continue
          set xs [lmap p $points {lindex $p 0}]
          set ys [lmap p $points {lindex $p 1}]
          set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
          if {$span > $max_span} continue
          if {$best eq "" || $span < $best_span} {
            set best [list $i $j]
            set best_span $span
          }
        }
      }
      if {$best eq ""} break
      lassign $best i j
      set merged [list [concat [lindex $groups $i 0] [lindex $groups $j 0]] \
                    [concat [lindex $groups $i 1] [lindex $groups $j 1]]]
      set groups [lreplace [lreplace $groups $j $j] $i $i $merged]
    }
    foreach group $groups {
      set insts [lindex $group 0]
      if {[llength $insts] < 2} continue
      set keep [lindex $insts 0]
      set keep_net [[$keep findITerm Y] getNet]
      foreach inst [lrange $insts 1 end] {
        set out [[$inst findITerm Y] getNet]
        foreach iterm [$out getITerms] {
          if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $keep_net
          }
        }
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
      }
      # The kept buffer goes to the middle of its registers; legalizing follows.
      set points [lindex $group 1]
      set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
      $keep setLocation $x $y
      $keep setPlacementStatus PLACED
    }
  }
  puts "cts: $removed of $found ungated leaves of $root_inst merged into others under the same driver"
}

# Spaced leaf wires
# The leaf nets carry most of the tree's switched capacitance, and at the tracks' own spacing
# much of it is coupling to their neighbours. Every clock net is given twice the spacing
# once the tree stands; the tree builder's own rule on the upper levels is the same.
rename clock_tree_synthesis release_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  release_clock_tree_synthesis {*}$args
  create_ndr -name CLOCK_SPACED -spacing *2
  assign_ndr -ndr CLOCK_SPACED -all_clocks
  # The leaves are merged at the first legalization after the tree, which follows the
  # macro clock feeds: the feeds aim at the mean output time of the tree's leaf buffers,
  # and taken over the merged leaves that mean fell by 6 ps, which clocked the macros
  # 11 ps earlier and hung four feeds on one net of the tree.
  rename detailed_placement release_detailed_placement
  proc detailed_placement {args} {
    rename detailed_placement {}
    rename release_detailed_placement detailed_placement
    merge_clock_leaves u_core_switch.u_merge $::CLOCK_LEAF_MERGE_SINKS $::CLOCK_LEAF_MERGE_SPAN
    detailed_placement {*}$args
  }
}

source [file join [file dirname [file normalize [info script]]] cts.tcl]
