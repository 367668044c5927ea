# Procedures of the ECO stages

proc overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      return 1
    }
  }
  return 0
}

# Held wires on M1 and M2 can shut a new cell's pins in, so the nets whose M1
# or M2 wires or first vias cross a new or resized cell lose their wires and
# are routed again with the changed nets. A wire that ends just short of the
# cell breaks the M2 end-of-line keep-out against it too, so the cell counts
# with a margin of 0.1 um around it.
proc release_wires_over {insts} {
  set margin [expr {round(0.1 * [[ord::get_db_block] getDefUnits])}]
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set released {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set bounds [$wire getBBox]
    if {$bounds eq "NULL" || ![overlaps [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] $boxes]} {
      continue
    }
    set near 0
    $shapes begin $wire
    while {!$near && [$shapes next $shape]} {
      if {[$shape isVia]} {
        set layer [[[$shape getTechVia] getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in {M1 M2} && [overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $boxes]} {
        set near 1
      }
    }
    if {$near} {
      odb::dbWire_destroy $wire
      lappend released [$net getName]
    }
  }
  return $released
}
