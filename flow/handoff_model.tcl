# Liberty timing model of the routed maritsa_vaf at one corner

set FLOW_DIR [file dirname [file normalize [info script]]]
source $FLOW_DIR/settings.tcl
source $FLOW_DIR/backend.tcl
set_thread_count $::env(HANDOFF_THREADS)
set result_dir $::env(HANDOFF_RESULTS)
set corner $::env(HANDOFF_CORNER)

# One corner a session
# With both corners loaded, the fast model took the slow clock-to-output, which
# would hide hold misses at the chip level.
set library_corner [string toupper $corner]
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach lib [concat [string map [list _SS_ _${library_corner}_] $SLOW_LIBS] $MACRO_LIBS] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $result_dir/${DESIGN_NAME}_$corner.spef
read_sdc $result_dir/check/func_model.sdc

set library ${DESIGN_NAME}_$corner
set model $result_dir/$library.lib
write_timing_model -library_name $library -cell_name $DESIGN_NAME $model

# Figures on the macros
# The macros have typical views only. A port whose registers include a macro
# is marked as an estimate in the model, and so is a clock's minimum period
# where its worst path through a macro comes within 5% of the period of its
# worst inner path.
set macros [list $BANK_MASTER $TAG_MASTER $QUEUE_MASTER]
proc has_macro {cells} {
  foreach cell $cells {
    if {[get_property $cell ref_name] in $::macros} {
      return 1
    }
  }
  return 0
}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set estimated_ports {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ni $clock_ports
      && [has_macro [get_fanout -from $port -endpoints_only -flat -only_cells]]} {
    lappend estimated_ports [get_full_name $port]
  }
}
foreach port [get_ports -filter "direction == output"] {
  if {[has_macro [get_fanin -to $port -startpoints_only -flat -only_cells]]} {
    lappend estimated_ports [get_full_name $port]
  }
}

set macro_cells {}
foreach master $macros {
  lappend macro_cells {*}[get_cells -quiet * -filter "ref_name == $master"]
}
set macro_pins [get_pins -of_objects $macro_cells]
set inner_starts [all_registers -edge_triggered -clock_pins]
foreach name $MACRO_CLOCK_PINS {
  lappend inner_starts {*}[get_pins -quiet -of_objects $macro_cells -filter "name == $name"]
}
set estimated_clocks {}
foreach clock [all_clocks] {
  set group [get_name $clock]
  set inner [find_timing_paths -from $inner_starts -path_delay max -path_group $group -group_path_count 1]
  set through [find_timing_paths -from $inner_starts -through $macro_pins -path_delay max -path_group $group \
                 -group_path_count 1]
  if {$inner ne "" && $through ne ""} {
    set gap [expr {[get_property $through slack] - [get_property $inner slack]}]
    puts [format "handoff: %s worst inner path %.1f ps, worst through a macro %.1f ps later" $group \
      [get_property $inner slack] $gap]
    if {$gap < 0.05 * [get_property $clock period]} {
      lappend estimated_clocks $group
    }
  }
}

# Our own first line in place of the writer's stamp, and the estimates
proc note_after {text anchor target note} {
  set start [string first $anchor $text]
  set at [string first $target $text $start]
  if {$start < 0 || $at < 0} {
    error "no $target after $anchor in the model"
  }
  set end [expr {$at + [string length $target]}]
  return "[string range $text 0 [expr {$end - 1}]] $note[string range $text $end end]"
}

set file [open $model]
set text [read $file]
close $file
set stamp "/* Timing model of $DESIGN_NAME at $library_corner from the routed layout, written by flow/handoff_model.tcl */"
if {![regsub {^/\*[^\n]*\*/\n} $text "$stamp\n" text]} {
  error "the model does not begin with a comment line"
}
foreach port $estimated_ports {
  set text [note_after $text "pin(\"$port\") \{" "\{" "/* estimate: a path runs through a macro's typical view */"]
}
foreach clock $estimated_clocks {
  set text [note_after $text "pin(\"$clock\") \{" "timing_type : minimum_period;" \
    "/* estimate: a path through a macro's typical view lies within 5% of the period of the worst */"]
}
set file [open $model w]
puts -nonewline $file $text
close $file
puts "handoff: [llength $estimated_ports] ports and the clocks {$estimated_clocks} marked as estimates"
