# Netlist of maritsa_vaf with supply pins, read back and linked by the router

set FLOW_DIR [file dirname [file normalize [info script]]]
source $FLOW_DIR/settings.tcl

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach lib [concat $SLOW_LIBS $MACRO_LIBS] {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_POWER_NETLIST)
link_design $DESIGN_NAME
set block [ord::get_db_block]

# Same cells as the plain netlist, each on VDD and VSS
set file [open $::env(HANDOFF_NETLIST)]
set plain [regexp -all -line {^\s+\w+\s+(?:\\\S+|\w+)\s+\(\.} [read $file]]
close $file
set cells [llength [$block getInsts]]
set unsupplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set use [[$iterm getMTerm] getSigType]
    if {$use in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $use]} {
        incr unsupplied
        if {$unsupplied <= 5} {
          puts "FAIL: [$inst getName]/[[$iterm getMTerm] getName] is not on [dict get {POWER VDD GROUND VSS} $use]"
        }
      }
    }
  }
}
puts "readback: $cells cells with supply pins, $plain in the plain netlist, $unsupplied supply pins off VDD and VSS"
if {$cells != $plain || $unsupplied > 0} {
  puts "readback: FAIL"
  exit 1
}
puts "readback: PASS"
