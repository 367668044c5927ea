# Worst slack at each port of maritsa_vaf, flat with its parasitics or through its timing model

set FLOW_DIR [file normalize [file join [file dirname [info script]] .. flow]]
source $FLOW_DIR/settings.tcl
set work_dir $::env(PORT_TIMING_DIR)
set model [expr {[info exists ::env(PORT_TIMING_MODEL)] ? $::env(PORT_TIMING_MODEL) : ""}]
set corner [string toupper $::env(PORT_TIMING_CORNER)]
if {$corner ni {SS FF}} {
  error "PORT_TIMING_CORNER is $corner, not SS or FF"
}
file mkdir $work_dir

# Design
# The model is timed inside a wrapper of one instance, whose ports carry the
# block's names, so that both runs read the same constraints. The flat run loads
# the cells of one corner only, as the model was written, and the SRAMs' typical
# views at both.
if {$model eq ""} {
  foreach lib [concat [string map [list _SS_ _${corner}_] $SLOW_LIBS] $MACRO_LIBS] {
    read_liberty $lib
  }
  read_verilog $::env(PORT_TIMING_NETLIST)
  link_design $DESIGN_NAME
  read_spef $::env(PORT_TIMING_SPEF)
} else {
  read_liberty $model
  set file [open $model]
  set text [read $file]
  close $file
  if {![regexp "\nlibrary \\(${DESIGN_NAME}_[string tolower $corner]\\)" $text]} {
    error "$model is not the model of $DESIGN_NAME at $corner"
  }
  set widths {}
  foreach {-> name from to} [regexp -all -inline {type \("(\w+)"\) \{[^\}]*?bit_from : (\d+);\s*bit_to : (\d+);} $text] {
    dict set widths $name "\[$from:$to\] "
  }
  set names {}
  set declarations {}
  set connections {}
  foreach {-> kind name direction} [regexp -all -inline {\n    (pin|bus)\("(\w+)"\) \{[^\}]*?direction : (\w+);} $text] {
    set range [expr {$kind eq "bus" ? [dict get $widths $name] : ""}]
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper $work_dir/wrapper.v
  set file [open $wrapper w]
  puts $file "module ${DESIGN_NAME}_wrapper ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $DESIGN_NAME u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${DESIGN_NAME}_wrapper
}

# Constraints
# The functional SDC as handed off, with every port delay at 0 against the
# clock edge at the port and no uncertainty, so that a slack reads as the
# port's own setup, hold or clock-to-output time. The model holds the case
# analysis and its own derates on setup and hold, but not on its delay arcs,
# so its run keeps the clocks, ports, exceptions and the derates of the whole
# design, as the chip's SDC will.
set file [open $::env(PORT_TIMING_SDC)]
set text [regsub -all {\\\n\s*} [read $file] { }]
close $file
set kept {}
set port_clocks {}
foreach line [split $text \n] {
  set command [lindex [split [string trim $line]] 0]
  if {$command in {set_clock_uncertainty set_driving_cell}} {
    continue
  }
  if {$model ne "" && ($command ni {create_clock set_propagated_clock set_input_delay set_output_delay
                                     set_load set_max_delay set_false_path set_timing_derate}
                       || [string match {*get_lib_cells*} $line])} {
    continue
  }
  if {$command in {set_input_delay set_output_delay}} {
    regsub {^(\s*\w+)\s+[-\d.]+} $line {\1 0} line
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]} $line -> clock port]} {
      dict set port_clocks $port $clock
    }
  }
  lappend kept $line
}
set sdc $work_dir/ports.sdc
set file [open $sdc w]
puts $file [join $kept \n]
close $file
read_sdc $sdc

# Worst slack at each port
# Clocks, the pins that case analysis holds and the ports under exceptions are
# left out. A port whose registers include a macro pin is marked, because its
# figures rest on the macros' typical views.
set skipped [concat [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}] $::env(PORT_TIMING_SKIP)]
set macros [list $BANK_MASTER $TAG_MASTER $QUEUE_MASTER]
set report [open $::env(PORT_TIMING_REPORT) w]
puts $report [join {port direction clock period_ps setup_or_max_ps hold_or_min_ps macro} \t]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $skipped || ![dict exists $port_clocks $name]} {
    continue
  }
  if {$direction eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -flat -only_cells]
  } else {
    set cells [get_fanin -to $port -startpoints_only -flat -only_cells]
  }
  set on_macro 0
  foreach cell $cells {
    if {[get_property $cell ref_name] in $macros} {
      set on_macro 1
    }
  }
  set clock [dict get $port_clocks $name]
  set slacks [lmap delay {max min} {
    set slack [get_property $port slack_$delay]
    expr {abs($slack) > 1e20 ? "none" : [format %.2f $slack]}
  }]
  puts $report [join [list $name $direction $clock [format %.2f [get_property [get_clocks $clock] period]] \
    {*}$slacks $on_macro] \t]
}
close $report
