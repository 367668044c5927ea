# Settings and reports of the stages after global placement, by stage

# Modes and corners
# Every stage from the clock tree on times the slow and the fast corner
# together, and repair after the tree sees the modes that sign-off times. The
# macros have one typical view, read at both corners, and the SDC derates it
# by 10%. Each mode costs about as much repair time as the first, so setup is
# repaired in the modes that run at speed with paths of their own (the MBIST
# and TAP modes time the functional paths again) and hold in all of them.
set FAST_LIBS [lmap lib $SLOW_LIBS {string map {_SS_ _FF_} $lib}]
set CORNERS {slow fast}
set SIGNOFF_CORNERS {slow SS fast FF}
set MODES {func shift capture mbist tap}
set SETUP_MODES {func capture}

proc read_libraries {} {
  foreach lib [concat $::SLOW_LIBS $::FAST_LIBS $::MACRO_LIBS] {
    read_liberty $lib
  }
}

# A mode's scenes stand, with their parasitics, before its SDC is read, so that
# the port budgets find the tree's mean arrival. With spef, each corner takes
# the parasitics read under its own name.
proc add_mode {mode {parasitics -placement}} {
  set_mode $mode
  foreach corner $::CORNERS {
    set libraries [concat [set ::[string toupper $corner]_LIBS] $::MACRO_LIBS]
    if {$parasitics eq "spef"} {
      define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef $corner
    } else {
      define_scene ${mode}_$corner -mode $mode -liberty $libraries
    }
  }
  if {$parasitics ne "spef"} {
    estimate_parasitics $parasitics
  }
  read_sdc -mode $mode [file join [file dirname $::env(FLOW_SDC)] $mode.sdc]
}

proc scene_names {{modes {}}} {
  set names {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {[llength $modes] == 0 || [lindex [split $name _] 0] in $modes} {
      lappend names $name
    }
  }
  return $names
}

# Scan
set SCAN_CHAINS 16
set LOCKUP_MASTER DLLx1_ASAP7_75t_R
set SCAN_OUT_BUFFER BUFx2_ASAP7_75t_R
set SCAN_OUT_GATE AND2x2_ASAP7_75t_R
# Chains are reordered on the tree: a leaf change whose capturing flop is
# clocked later costs this many um of tour for each ps.
set SCAN_REORDER_PENALTY 4.0

# Clock tree
set PORT_BUFFER BUFx4_ASAP7_75t_R
set MACRO_CLOCK_PINS {clk rclk wclk}
set CLOCK_RC_LAYER M5
set MIN_CLOCK_LAYER M4
set CLOCK_ROOT_BUFFER BUFx16f_ASAP7_75t_SL
set CLOCK_BUFFERS {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set MACRO_CLOCK_FIRST_BUFFER BUFx4_ASAP7_75t_SL
set MACRO_CLOCK_BUFFER BUFx12f_ASAP7_75t_SL
set MACRO_CLOCK_REACH 60
# Each macro already fed from a tree net counts as this many ps off the aim.
set MACRO_FEED_PENALTY 10
# A leaf drives up to 40 registers over 80 um, so that a BUFx8 to BUFx16f
# leaf works at the slew limit; the 1.0 tree's 30 um held leaves to 11
# registers on average.
set CLOCK_CLUSTER_SIZE 40
set CLOCK_CLUSTER_DIAMETER 80
# Unbounded, the tree builder spends latency on skew that repair may use.
set CLOCK_MAX_SKEW 40
# Clock gates of the units and of the clock switches, in SLVT: a gated branch
# then costs about 20 ps less, which is what the ungated branches were padded to.
set CLOCK_GATE_MASTER ICGx2_ASAP7_75t_SL
set SWITCH_GATE_MASTER ICGx2_ASAP7_75t_SL
set SWITCH_MERGE_MASTER AO21x2_ASAP7_75t_SL
# The sign-off bar is 60 ps at the typical corner; this is the flow's bar at the slow one.
set CLOCK_SLEW 55
set SETUP_MARGIN 10
set HOLD_MARGIN 5
# Routed stages repair hold to 8 ps, which keeps the +7.6 ps that release 1.0
# reached at FF. Only ends that miss it are padded: repair's default also pads
# ends that meet the margin, and took over 2,000 cells at the route stage for
# 201 ends that failed.
set HOLD_MARGIN_ROUTED 8

# ECO
# Sizing steps for the buffers and inverters of paths that repair leaves failing
set ECO_PATHS 200
set ECO_UPSIZE {INVx1 INVx3 INVx2 INVx4 INVx3 INVx6 INVx4 INVx8 BUFx2 BUFx4 BUFx3 BUFx6f BUFx4 BUFx8
                BUFx4f BUFx8 BUFx5 BUFx12f BUFx6f BUFx12f BUFx8 BUFx16f BUFx10 BUFx16f BUFx12 BUFx16f}

# Routing
set ROUTING_ADJUSTMENT 0.25
set ANTENNA_ITERATIONS 5
set ANTENNA_MARGIN 15
# Rows take the threshold implant of their cells, so every flavour needs its own fill.
set FILL_CELLS {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend FILL_CELLS ${cell}_ASAP7_75t_$vt
  }
}

# Worst setup (max) or hold (min) slack over every scene
proc worst_slack {delay} {
  set worst ""
  foreach scene [scene_names] {
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  return $worst
}

# Timing summary of each scene: worst slack, total negative slack and failing
# ends, for setup and hold
proc report_timing_summary {file} {
  set report [open $file w]
  puts $report [format "%-14s %10s %12s %6s %10s %12s %6s" scene setup_wns setup_tns ends hold_wns hold_tns ends]
  foreach scene [scene_names] {
    set row [list $scene]
    foreach delay {max min} {
      set worst ""
      set total 0.0
      set ends 0
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr ends
      }
      if {$worst eq ""} {
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
          set slack [get_property $path slack]
          set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
      }
      lappend row $worst $total $ends
    }
    puts $report [format "%-14s %10.1f %12.1f %6d %10.1f %12.1f %6d" {*}$row]
  }
  close $report
  set report [open $file]
  puts [read $report]
  close $report
}

# Test controls and resets reach nearly every register, so their fanout is
# left out of the registers on port paths.
set STATIC_INPUTS {scan_en test_mode rst_n presetn trst_n}

# Clock arrival at the registers of each clock in the functional mode, and how
# far the registers on port paths stand from the mean. Times are midway
# between early and late, as the port budgets count them. The macros' clock
# pins are listed apart.
proc clock_pin_arrivals {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set found {}
  foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
    dict set found $clock [expr {($early + $late) / 2.0}]
  }
  return $found
}

proc spread_line {label scene times} {
  if {[llength $times] == 0} {
    return ""
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%-14s %-12s %7d %9.1f %9.1f %9.1f" $label $scene [llength $times] $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc report_clock_spread {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set data_inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni [concat $clock_ports $::STATIC_INPUTS]} {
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

  set report [open $file w]
  puts $report [format "%-14s %-12s %7s %9s %9s %9s %13s" clock scene pins mean_ps min_ps max_ps port_worst_ps]
  foreach scene [scene_names [lindex $::MODES 0]] {
    set times [dict create]
    set port_times [dict create]
    set macro_times [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} {
        continue
      }
      set on_port [dict exists $port_cells [get_full_name $cell]]
      dict for {clock time} [clock_pin_arrivals $pin $scene] {
        dict lappend times $clock $time
        if {$on_port} {
          dict lappend port_times $clock $time
        }
      }
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach name $::MACRO_CLOCK_PINS {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict for {clock time} [clock_pin_arrivals [sta::db_to_sta_pin $iterm] $scene] {
            dict lappend macro_times $clock $time
          }
        }
      }
    }
    dict for {clock values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set worst 0.0
      if {[dict exists $port_times $clock]} {
        foreach time [dict get $port_times $clock] {
          set worst [expr {max($worst, abs($time - $mean))}]
        }
      }
      puts $report "[spread_line $clock $scene $values] [format %13.1f $worst]"
    }
    dict for {clock values} $macro_times {
      puts $report [spread_line "$clock macros" $scene $values]
    }
  }
  close $report
  set report [open $file]
  puts [read $report]
  close $report
}
