# Power grid from M1 rails to the M9 bump layer

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# VDD and VSS straps alternate at half the pitch, so that no cell is more than
# a quarter pitch from a strap of either net.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $RAIL_WIDTH -followpins
foreach {layer strap} [list M5 $M5_STRAP M6 $M6_STRAP M7 $M7_STRAP M8 $M8_STRAP M9 $M9_STRAP] {
  lassign $strap width pitch
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2.0 - $width}] -offset [expr {$pitch / 4.0}] -snap_to_grid
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $M6_M7_CUT_PITCH
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $M8_M9_CUT_PITCH

# Macro grids
# The macros' supply pins are M4 bars across their full width, so the core's M5
# straps over them take them with M4-M5 vias.
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells [list $BANK_MASTER $TAG_MASTER $QUEUE_MASTER] -halo $MACRO_HALO
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Bumps and power sources
# Bumps stand on a 50 um grid centred on the die, VDD where the column and row
# numbers add up to an even number. Each bump feeds the M9 straps of its net
# under its pad, and those points are written as sign-off's power sources.
set die_box [$block getDieArea]
set die_center_x [expr {([$die_box xMin] + [$die_box xMax]) / 2.0 / $dbu}]
set die_center_y [expr {([$die_box yMin] + [$die_box yMax]) / 2.0 / $dbu}]
set half_pad [expr {$BUMP_PAD / 2.0}]
set columns [expr {int(floor(($die_center_x - $core_x0 - $half_pad) / $BUMP_PITCH))}]
set rows [expr {int(floor(($die_center_y - $core_y0 - $half_pad) / $BUMP_PITCH))}]
set sources [dict create VDD {} VSS {}]
set bumps {}
for {set column -$columns} {$column <= $columns} {incr column} {
  for {set row -$rows} {$row <= $rows} {incr row} {
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set bump_x [expr {$die_center_x + $column * $BUMP_PITCH}]
    set bump_y [expr {$die_center_y + $row * $BUMP_PITCH}]
    lappend bumps [list $net_name $bump_x $bump_y]
    set points 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($strap_x - $bump_x) <= $half_pad
            && [$box yMin] <= $bump_y * $dbu && [$box yMax] >= $bump_y * $dbu} {
          dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap_x $bump_y]
          incr points
        }
      }
    }
    if {$points == 0} {
      error [format "bump %s at (%.1f, %.1f) lands on no M9 strap of its net" $net_name $bump_x $bump_y]
    }
  }
}

set source_file [open $result_dir/power_sources.toml w]
puts $source_file "\[power\]"
foreach net_name {VDD VSS} {
  puts $source_file "sources.$net_name = \[\n  [join [dict get $sources $net_name] ",\n  "],\n\]"
}
close $source_file
puts "pdn: [llength $bumps] bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points"
