source $::env(FLOORPLAN_TCL)

# the core grid draws M5 and M6 in the channels too, where no cells need them: clip them to the spine
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign $floorplan(spine) spine_x0 spine_y0 spine_x1 spine_y1
set low [expr { round($spine_y0 * $units) }]
set high [expr { round($spine_y1 * $units) }]
set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc over_tile { box tiles } {
  foreach tile $tiles {
    lassign $tile x0 y0 x1 y1
    if { [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1 } {
      return 1
    }
  }
  return 0
}

set clipped 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [expr { [$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if { [llength [lsearch -all -inline -regexp $layers {^M[56]$}]] == 0 } {
        continue
      }
      if { ([$box yMin] >= $low && [$box yMax] <= $high) || [over_tile $box $tiles] } {
        continue
      }
      if { ![$box isVia] && [$box yMax] > $low && [$box yMin] < $high } {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr { max([$box yMin], $low) }] \
          [$box xMax] [expr { min([$box yMax], $high) }] STRIPE
      }
      odb::dbSBox_destroy $box
      incr clipped
    }
  }
}
utl::info FLW 945 "grid: $clipped M5 and M6 shapes outside the spine clipped or removed"
