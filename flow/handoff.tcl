# Hand-off views of the final maritsa_vaf: netlists, abstract, parasitics and constraints

set FLOW_DIR [file dirname [file normalize [info script]]]
source $FLOW_DIR/settings.tcl
source $FLOW_DIR/backend.tcl
set_thread_count $::env(HANDOFF_THREADS)
set result_dir $::env(HANDOFF_RESULTS)
file mkdir $result_dir/sdc $result_dir/check

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_libraries
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Netlists
# The plain netlist is written again only to prove that this database is the one
# the final netlist came from, and the power netlist leaves out the same cells.
set removed [concat [list $TAP_CELL] $FILL_CELLS]
write_verilog -remove_cells $removed $result_dir/check/$DESIGN_NAME.v
write_verilog -include_pwr_gnd -remove_cells $removed $result_dir/${DESIGN_NAME}_power.v

# Abstract
# Every layer that the block uses is blocked over the whole outline. That takes
# in M8 and M9 too, which carry only the block's own grid and its bumps.
set lef $result_dir/$DESIGN_NAME.lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set text [read $file]
close $file
if {![regsub {^#[^\n]*\n} $text "# Abstract of $DESIGN_NAME from the final layout, written by flow/handoff.tcl\n" text]} {
  error "the abstract does not begin with a comment line"
}
set file [open $lef w]
puts -nonewline $file $text
close $file

# Pins and outline of the layout, which the read-back compares with the abstract
set file [open $result_dir/check/layout_pins.txt w]
set die [$block getDieArea]
puts $file [format "outline %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  {expr {double($value) / $dbu}}]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {double($value) / $dbu}}]]
    }
  }
}
close $file

# Parasitics
# The kit has one set of extraction rules, so the slow and the fast SPEF hold
# the same wires, each under its corner's name.
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
foreach {corner library_corner} $SIGNOFF_CORNERS {
  write_spef $result_dir/${DESIGN_NAME}_[string tolower $library_corner].spef
}

# Constraints of every mode
# Each mode's SDC is read over both corners with the parasitics just written,
# so that the port budgets take their reference pins from the routed tree. The
# writer names the slow library in each set_driving_cell, which the fast
# corner can't find, so the library is taken out and the chip's timer finds
# the cell in the corner it has loaded.
foreach {corner library_corner} $SIGNOFF_CORNERS {
  read_spef -name $corner $result_dir/${DESIGN_NAME}_[string tolower $library_corner].spef
}
set ::clock_tree_built 1
foreach mode $MODES {
  add_mode $mode spef
  set sdc $result_dir/sdc/$mode.sdc
  write_sdc -mode $mode $sdc
  set file [open $sdc]
  set text [read $file]
  close $file
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
}

# Functional constraints for the timing models
# The models carry no driving cell of their own, since one on the clock port
# would count into every arc.
set file [open $result_dir/sdc/func.sdc]
set lines [split [read $file] \n]
close $file
set file [open $result_dir/check/func_model.sdc w]
puts -nonewline $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $file
