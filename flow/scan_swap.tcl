# Scan flops of the same drive in place of DFFHQN flops

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet $SCAN_ENABLE_PORT]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $SCAN_ENABLE_PORT]
  [$block findBTerm $SCAN_ENABLE_PORT] connect $scan_enable
}

# SI is tied low until the chains are stitched after the first placement
set tie_net [odb::dbNet_create $block scan_si_tie]
lassign $SCAN_TIE_CELL tie_master tie_pin
set tie_cell [odb::dbInst_create $block [$db findMaster $tie_master] scan_si_tie_low]
[$tie_cell findITerm $tie_pin] connect $tie_net

set swapped [dict create]
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x\d+_)} $master_name {SDFH\1} twin_name]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $SCAN_EXCLUDE $name]} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for $name"
  }

  # The masters differ in their pins, so the flop is rebuilt under its own name
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  dict incr swapped $twin_name
}

dict for {twin_name count} $swapped {
  puts "scan: $count flops to $twin_name"
}
puts "scan: [llength $kept] flops left unscanned in the TAP, reset and clock switch synchronizers"

# Flops of other kinds have no twin of the same function
set other [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF} $master_name] && ![regexp $SCAN_EXCLUDE [$inst getName]]} {
    dict incr other $master_name
  }
}
dict for {master_name count} $other {
  puts "scan: $count $master_name flops have no scan twin and stay unscanned"
}
