# Floorplan of maritsa_vaf

set FLOW_DIR [file dirname [file normalize [info script]]]
source $FLOW_DIR/settings.tcl
set_thread_count $THREADS
set result_dir $::env(FLOW_RESULTS)
file mkdir $result_dir

# Netlist
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design $DESIGN_NAME

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid {mode round}} {
  set steps [expr {$value / $grid}]
  switch $mode {
    floor { set steps [expr {floor($steps + 1e-9)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$steps * $grid}]
}

# Core size
# Flops that the scan step will swap are counted at their scan twin's area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regsub {^DFFHQN(x\d+_)} [$master getName] {SDFH\1} twin_name]
      && ![regexp $SCAN_EXCLUDE [$inst getName]]} {
    set twin [$db findMaster $twin_name]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Outline
# The outline was frozen with the RTL, at 54% starting utilization, and is a
# locked goal since, so the core keeps that size and the starting utilization
# follows the netlist.
lassign $FROZEN_CORE core_width core_height
set m2 [expr {2.0 * $CORE_MARGIN}]
set die_width [expr {$core_width + $m2}]
set die_height [expr {$core_height + $m2}]
set core_x0 $CORE_MARGIN
set core_y0 $CORE_MARGIN
set core_x1 [expr {$die_width - $CORE_MARGIN}]
set core_y1 [expr {$die_height - $CORE_MARGIN}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $PLATFORM_DIR/openRoad/make_tracks.tcl

# Macros by master and instance path
proc macros_of {master_name index_pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp $index_pattern [$inst getName] -> index]} {
      error "macro [$inst getName] of $master_name has no index in its path"
    }
    dict set found $index $inst
  }
  if {[dict size $found] != $count} {
    error "found [dict size $found] instances of $master_name, expected $count"
  }
  return $found
}

proc put_macro {inst x y orientation} {
  set x [snap $x $::MACRO_GRID_X floor]
  set y [snap $y $::MACRO_GRID_Y floor]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

set banks [macros_of $BANK_MASTER {g_bank\W*(\d+)\W} 8]
set tags [macros_of $TAG_MASTER {g_way\W*(\d+)\W} 4]
set queues [macros_of $QUEUE_MASTER {g_half\W*(\d+)\W} 2]
set bank_master [$db findMaster $BANK_MASTER]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set tag_master [$db findMaster $TAG_MASTER]
set tag_width [um [$tag_master getWidth]]
set tag_height [um [$tag_master getHeight]]
set queue_master [$db findMaster $QUEUE_MASTER]
set queue_width [um [$queue_master getWidth]]
set queue_height [um [$queue_master getHeight]]

# Bank row
# Pairs run west to east by sector. Pins are on the macro's west edge, so the
# even bank of a pair is mirrored and both face the channel between them.
set pair_width [expr {2.0 * $bank_width + $BANK_CHANNEL}]
set pair_gap [expr {($core_width - 4.0 * $pair_width) / 3.0}]
if {$pair_gap < 0} {
  error [format "core of %.2f um is too narrow for four bank pairs of %.2f um" $core_width $pair_width]
}
set bank_y [expr {$core_y1 - $bank_height}]
for {set sector 0} {$sector < 4} {incr sector} {
  set pair_x [expr {$core_x0 + $sector * ($pair_width + $pair_gap)}]
  if {$sector == 3} {
    set pair_x [expr {$core_x1 - $pair_width}]
  }
  set west [put_macro [dict get $banks [expr {2 * $sector}]] $pair_x $bank_y MY]
  set east_x [expr {[lindex $west 0] + $bank_width + $BANK_CHANNEL}]
  if {$sector == 3} {
    set east_x [expr {$core_x1 - $bank_width}]
  }
  put_macro [dict get $banks [expr {2 * $sector + 1}]] $east_x $bank_y R0
}

# South band
# The queue halves face each other around the core's centre line, high in the
# band, so that the return path from the lane merge down to the return pins
# passes under them. The band left above them carries the fill bus. The tags
# are stacked west of the queue with their pins east, toward the compare logic.
set center_x [expr {($core_x0 + $core_x1) / 2.0}]
set queue_y [expr {$bank_y - $FILL_BUS_BAND - $queue_height}]
set queue_west [put_macro [dict get $queues 0] [expr {$center_x - $QUEUE_CHANNEL / 2.0 - $queue_width}] $queue_y MY]
put_macro [dict get $queues 1] [expr {[lindex $queue_west 0] + $queue_width + $QUEUE_CHANNEL}] $queue_y R0

# The tags draw the most current for their area, so the stack is centred
# between two bump rows, where a VDD and a VSS bump are equally near. At the
# south edge it had a VDD bump beside it and no VSS bump within 45 um.
set tag_x [expr {[lindex $queue_west 0] - $TAG_QUEUE_GAP - $tag_width}]
set stack_height [expr {4 * $tag_height + 3 * $TAG_STACK_GAP}]
set tag_y [expr {($die_height - $BUMP_PITCH - $stack_height) / 2.0}]
for {set way 0} {$way < 4} {incr way} {
  put_macro [dict get $tags $way] $tag_x [expr {$tag_y + $way * ($tag_height + $TAG_STACK_GAP)}] MY
}

# Rows and keep-outs
# Row pieces narrower than ROW_MIN_WIDTH would get no tap, so they are dropped.
# That also keeps cells out of the narrow gaps between bank pairs.
cut_rows -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO -row_min_width $ROW_MIN_WIDTH

source $FLOW_DIR/pins.tcl
source $FLOW_DIR/pdn.tcl
source $FLOW_DIR/scan_swap.tcl
global_connect

write_db $result_dir/$DESIGN_NAME.odb
write_def $result_dir/$DESIGN_NAME.def
