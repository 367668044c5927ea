# Pin placement by group

proc bus_bits {name width} {
  if {$width == 1} {
    return [list $name]
  }
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc pin_order {buses} {
  set order {}
  foreach {name width} $buses {
    lappend order {*}[bus_bits $name $width]
  }
  return $order
}

# Pins in a row along one edge at a fixed pitch, each on its own layer's track
proc place_pin_row {pins layers edge first pitch} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach pin $pins {
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    if {$edge eq "south"} {
      lassign [$grid getGridPatternX 0] origin count step
    } else {
      lassign [$grid getGridPatternY 0] origin count step
    }
    set along [expr {$first + $index * $pitch}]
    set along [expr {($origin + round(($along * $dbu - $origin) / double($step)) * $step) / double($dbu)}]
    set width [expr {[$layer getWidth] / double($dbu)}]
    if {$edge eq "south"} {
      place_pin -pin_name $pin -layer [$layer getName] -location [list $along [expr {$::PIN_DEPTH / 2.0}]] \
        -pin_size [list $width $::PIN_DEPTH]
    } else {
      place_pin -pin_name $pin -layer [$layer getName] -location [list [expr {$::PIN_DEPTH / 2.0}] $along] \
        -pin_size [list $::PIN_DEPTH $width]
    }
    incr index
  }
}

# Largest pitch, in tracks of the first layer, that fits the pins into a span
proc pin_pitch {count span layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set track [expr {[$layer getPitch] / double([$block getDbUnitsPerMicron])}]
  set pitch [expr {floor($span / ($count - 1) / $track) * $track}]
  if {$pitch < 2 * $track} {
    error [format "%d pins do not fit %.2f um on %s" $count $span $layer_name]
  }
  return $pitch
}

# South edge
# The order is frozen by the neighbouring blocks: request, return and L2 read
# from west to east, each lane-major and bit-ascending, handshake and control
# first. It is also the boundary register's scan order.
set south_pins [pin_order {
  req_valid 1 req_ready 1 req_stream 3 req_lane_mask 8 req_index 256
  ret_valid 1 ret_ready 1 ret_last 1 ret_lane_mask 8 ret_error 8 ret_data 256
  l2_arvalid 1 l2_arready 1 l2_araddr 40 l2_arid 8 l2_arlen 8 l2_arsize 3 l2_arburst 2
  l2_arcache 4 l2_arprot 3 l2_rvalid 1 l2_rready 1 l2_rid 8 l2_rresp 2 l2_rlast 1 l2_rdata 256
}]
set south_span [expr {$die_width - 2.0 * $PIN_CORNER_SPACE}]
set south_pitch [pin_pitch [llength $south_pins] $south_span [lindex $SOUTH_PIN_LAYERS 0]]
set south_first [expr {($die_width - ([llength $south_pins] - 1) * $south_pitch) / 2.0}]
place_pin_row $south_pins $SOUTH_PIN_LAYERS south $south_first $south_pitch

# West edge, south to north, below the bank row
set west_pins [pin_order {
  scan_in 16 scan_out 16 test_mode 1 scan_en 1
  rst_n 1 clk 1
  trst_n 1 tck 1 tms 1 tdi 1 tdo 1
  presetn 1 pclk 1 apb_psel 1 apb_penable 1 apb_pwrite 1 apb_paddr 12 apb_pwdata 32
  apb_prdata 32 apb_pready 1 apb_pslverr 1
}]
set west_low [expr {$core_y0 + $PIN_CORNER_SPACE}]
set west_high [expr {$bank_y - $MACRO_HALO}]
set west_pitch [pin_pitch [llength $west_pins] [expr {$west_high - $west_low}] [lindex $WEST_PIN_LAYERS 0]]
place_pin_row $west_pins $WEST_PIN_LAYERS west $west_low $west_pitch

puts [format "pins: south %d at %.3f um from x %.3f, west %d at %.3f um from y %.3f" \
  [llength $south_pins] $south_pitch $south_first [llength $west_pins] $west_pitch $west_low]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}
