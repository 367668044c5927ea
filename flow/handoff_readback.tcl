# Abstract and timing models of maritsa_vaf, read back by the router and its timer

set FLOW_DIR [file dirname [file normalize [info script]]]
source $FLOW_DIR/settings.tcl
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

proc same_box {first second} {
  foreach a $first b $second {
    if {abs($a - $b) > 0.0005} {
      return 0
    }
  }
  return 1
}

# Abstract in a fresh database with the technology alone
read_lef $TECH_LEF
read_lef $::env(HANDOFF_LEF)
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $DESIGN_NAME]
if {$master eq "NULL"} {
  puts "FAIL: the abstract has no macro $DESIGN_NAME"
  exit 1
}

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}
}

# Outline and pins against the layout
set file [open $::env(HANDOFF_PINS)]
set layout_pins {}
foreach line [split [string trim [read $file]] \n] {
  switch [lindex $line 0] {
    outline {
      set outline [lrange $line 1 4]
    }
    pin {
      lassign $line -> name direction use layer
      dict lappend layout_pins $name [list $direction $use $layer [lrange $line 5 8]]
    }
  }
}
close $file
lassign $outline -> -> width height
set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
if {![same_box $size [list $width $height]]} {
  fail "outline [join $size { by }] um, the layout's $width by $height um"
}
puts "readback: outline [join $size { by }] um, [dict size $layout_pins] pins in the layout"

set signal_pins {}
dict for {name shapes} $layout_pins {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "$name: not in the abstract"
    continue
  }
  set abstract_shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend abstract_shapes [list [[$box getTechLayer] getName] [microns $box]]
    }
  }
  foreach shape $shapes {
    lassign $shape direction use layer box
    if {[$mterm getIoType] ne $direction || [$mterm getSigType] ne $use} {
      fail "$name: [$mterm getIoType] [$mterm getSigType] in the abstract, $direction $use in the layout"
    }
    set found 0
    foreach abstract_shape $abstract_shapes {
      if {[lindex $abstract_shape 0] eq $layer && [same_box [lindex $abstract_shape 1] $box]} {
        set found 1
      }
    }
    if {!$found} {
      fail "$name: no $layer shape at $box"
    }
    lassign $box x0 y0 x1 y1
    if {$use eq "SIGNAL" && !(abs($x0) < 0.0005 || abs($y0) < 0.0005 || abs($x1 - $width) < 0.0005 || abs($y1 - $height) < 0.0005)} {
      fail "$name: not at the outline's edge"
    }
  }
  if {$use eq "SIGNAL"} {
    lappend signal_pins $name
  }
}
foreach mterm [$master getMTerms] {
  if {![dict exists $layout_pins [$mterm getName]]} {
    fail "[$mterm getName]: in the abstract, not in the layout"
  }
}

# Supply pins on the top straps
foreach name {VDD VSS} {
  set layers [lsort -unique [lmap shape [dict get $layout_pins $name] {lindex $shape 2}]]
  puts "readback: $name on $layers, [llength [dict get $layout_pins $name]] straps"
}

# Obstructions over the whole block on every routing layer
set blocked {}
foreach box [$master getObstructions] {
  if {[same_box [microns $box] [list 0 0 $width $height]]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
for {set level 1} {$level <= 7} {incr level} {
  if {"M$level" ni $blocked} {
    fail "no obstruction over the block on M$level"
  }
}
puts "readback: obstructions over the block on [join $blocked { }]"

# Models in the timer
# Each corner's model is read, and the block is placed once as an instance of
# the abstract, so that its pins join the models' arcs as in a chip.
set libraries {}
foreach model $::env(HANDOFF_MODELS) {
  read_liberty $model
  set library [get_name [lindex [get_libs -quiet [file rootname [file tail $model]]] 0]]
  if {$library eq ""} {
    fail "$model: no library [file rootname [file tail $model]]"
    continue
  }
  lappend libraries $library
  set liberty_pins [lmap pin [get_lib_pins $library/$DESIGN_NAME/*] {get_name $pin}]
  set missing {}
  foreach name $signal_pins {
    if {$name ni $liberty_pins} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    fail "$library: [llength $missing] pins of the abstract lack a Liberty pin, first [lindex $missing 0]"
  }
  puts "readback: $library has [llength $liberty_pins] pins of $DESIGN_NAME"
}

set block [odb::dbBlock_create [odb::dbChip_create $db] chip]
odb::dbInst_create $block $master u_block
foreach library $libraries {
  define_scene $library -liberty $library
}
foreach {from to} {clk l2_arvalid clk ret_valid pclk apb_pready tck tdo} {
  report_edges -from [get_pins u_block/$from] -to [get_pins u_block/$to]
}
foreach {from to} {clk req_valid clk l2_rdata[0] pclk apb_pwrite} {
  report_edges -from [get_pins u_block/$from] -to [get_pins u_block/$to]
}

if {$failures > 0} {
  puts "readback: FAIL, $failures faults"
  exit 1
}
puts "readback: PASS"
