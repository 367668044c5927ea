# Synthesis of maritsa_vaf at the slow corner, run by tools/tools.mk from the project root

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

# Libraries
# The cells come first, since the first library sets the units (ps, fF). The macros have
# typical views only.
foreach library [concat $::env(SYNTH_CELL_LIBS) $::env(SYNTH_MACRO_LIBS)] {
    read_liberty $library
}

# Cells left to layout or kept out of the netlist
# DFFHQx4 and DFFLQx4 have no scan twin, so flops must map to DFFHQN or DFFLQN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

set_thread_count $::env(SYNTH_THREADS)

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# A counting run groups the cells by unit, with logic still optimised across the borders.
# Its netlist is not written, because the constraints name flat pins.
set units [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
if {$units} {
    set_keep_hierarchy -all -across
}

# Design
set parameters {}
if {$::env(N_MSHR) ne ""} {
    lappend parameters -parameter N_MSHR=$::env(N_MSHR)
}
read_rtl -top $top {*}$parameters $::env(SYNTH_RTL)
link_design

# Kit cells and macros placed in the RTL stay as written
set placed [get_cells -hierarchical -filter "defined(liberty_cell)"]
set_dont_touch $placed
puts "placed cells kept: [llength $placed]"

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

if {$units} {
    synthesize
    report_cell_usage > $out/cells_by_unit.txt
    report_results > $out/results.txt
    exit 0
}

synthesize -stages $out/stages

# Netlist and reports
write_netlist -flat $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_memories > $out/memories.txt

if {[report_self_check] eq "open"} {
    puts stderr "synthesis left steps of its self-check open"
    exit 1
}
