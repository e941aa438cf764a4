source $::env(FLOORPLAN_TCL)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
lassign $floorplan(die) die_x0 die_y0 die_x1 die_y1
lassign $floorplan(spine) spine_x0 spine_y0 spine_x1 spine_y1
set tile_side $floorplan(tile_side)
set channel $floorplan(channel)
set lanes [llength $floorplan(lanes)]
set columns [expr { $lanes / 2 }]

# sides by interface
set sides {dec_ north dsp_ south wk_ east rt_ east fl_ east apb_ west scan_ west clk corner rst_n corner}
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net != "NULL" && [$net getSigType] in {POWER GROUND} } {
    continue
  }
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  set side ""
  foreach {prefix where} $sides {
    if { [string match "${prefix}*" $base] && $side eq "" } {
      set side $where
    }
  }
  if { $side eq "" } {
    utl::error FLW 951 "port $name has no side in the pin plan"
  }
  dict lappend pins $side [list $base [expr { $bit eq "" ? 0 : $bit }] $name]
}

# free tracks: a track is free where no supply wire or via of its layer lies within a pitch and a width
proc free_tracks { layer_name across low high edge_low edge_high } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr { $across eq "x" ? [$grid getGridX] : [$grid getGridY] }]
  set keep [expr { [$layer getPitch] + [$layer getWidth] }]
  set blocked {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [expr { [$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
          if { $layer ni [list [$via getBottomLayer] [$via getTopLayer]] } {
            continue
          }
        } elseif { [$box getTechLayer] != $layer } {
          continue
        }
        if { $across eq "x" } {
          if { [$box yMax] < $edge_low || [$box yMin] > $edge_high } { continue }
          lappend blocked [list [expr { [$box xMin] - $keep }] [expr { [$box xMax] + $keep }]]
        } else {
          if { [$box xMax] < $edge_low || [$box xMin] > $edge_high } { continue }
          lappend blocked [list [expr { [$box yMin] - $keep }] [expr { [$box yMax] + $keep }]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    if { $track < $low || $track > $high } {
      continue
    }
    set clear 1
    foreach span $blocked {
      if { $track >= [lindex $span 0] && $track <= [lindex $span 1] } {
        set clear 0
        break
      }
    }
    if { $clear } {
      lappend free $track
    }
  }
  return $free
}

# spread pins evenly over a list of free tracks, in order
proc spread { names tracks } {
  set count [llength $names]
  if { $count > [llength $tracks] } {
    utl::error FLW 952 "$count pins for [llength $tracks] free tracks"
  }
  set step [expr { double([llength $tracks]) / $count }]
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $tracks [expr { int(($i + 0.5) * $step) }]]
  }
  return $chosen
}

proc ordered { members } {
  lmap member [lsort -index 0 [lsort -integer -index 1 $members]] {lindex $member 2}
}

set length 0.256
set edge [expr { round(2 * $length * $units) }]
set die_top [expr { round($die_y1 * $units) }]
set die_right [expr { round($die_x1 * $units) }]

# core clock and reset enter at the southwest corner and run north over the tile on M7
set corner_tracks {}
if { [dict exists $pins corner] } {
  set names [ordered [dict get $pins corner]]
  set tracks [free_tracks M7 x [expr { round(0.5 * $units) }] [expr { round(3.0 * $units) }] 0 $edge]
  set step [expr { max(1, [llength $tracks] / [llength $names]) }]
  set i 0
  foreach name [lsort -decreasing $names] {
    set track [lindex $tracks [expr { $i * $step }]]
    lappend corner_tracks $track
    place_pin -pin_name $name -layer M7 -location [list [expr { double($track) / $units }] [expr { $length / 2 }]] \
      -pin_size [list 0.032 $length]
    incr i
  }
}

# the clock wire keeps the tree's double spacing from its pin, so a signal pin on the next track cannot run
# straight north and jogs on M6 inside the tile's obstruction. Decode and dispatch pins keep two tracks clear.
set corner_keep [expr { 2 * [[$tech findLayer M7] getPitch] }]
proc clear_of_corner { tracks corners keep } {
  lmap track $tracks {
    set near 0
    foreach corner $corners {
      if { abs($track - $corner) <= $keep } {
        set near 1
      }
    }
    if { $near } continue
    set track
  }
}

# decode and dispatch: a lane's fields over its tile column, lanes c and c+4 together;
# one-bit controls in the middle channel, where the allocation sits
foreach {side y_edge} [list north $die_top south 0] {
  if { ![dict exists $pins $side] } {
    continue
  }
  set widths {}
  foreach member [dict get $pins $side] {
    dict incr widths [lindex $member 0]
  }
  set by_column {}
  set shared {}
  foreach member [dict get $pins $side] {
    lassign $member base bit name
    set width [dict get $widths $base]
    if { $width >= $lanes && $width % $lanes == 0 } {
      set lane [expr { $bit / ($width / $lanes) }]
      dict lappend by_column [expr { $lane % $columns }] [list "$lane.$base" $bit $name]
    } else {
      lappend shared $member
    }
  }
  set y_low [expr { $y_edge == 0 ? 0 : $y_edge - $edge }]
  set y_high [expr { $y_edge == 0 ? $edge : $y_edge }]
  set y [expr { $y_edge == 0 ? $length / 2 : $die_y1 - $length / 2 }]
  dict for {column members} $by_column {
    set x0 [expr { round(($column * ($tile_side + $channel) + 1.0) * $units) }]
    set x1 [expr { round((($column + 1) * $tile_side + $column * $channel - 1.0) * $units) }]
    set names [ordered $members]
    set tracks [clear_of_corner [free_tracks M7 x $x0 $x1 $y_low $y_high] $corner_tracks $corner_keep]
    foreach name $names x [spread $names $tracks] {
      place_pin -pin_name $name -layer M7 -location [list [expr { double($x) / $units }] $y] -pin_size [list 0.032 $length]
    }
  }
  if { [llength $shared] } {
    set x0 [expr { round((2 * $tile_side + $channel + 1.0) * $units) }]
    set x1 [expr { round((2 * $tile_side + 2 * $channel - 1.0) * $units) }]
    set names [ordered $shared]
    set tracks [clear_of_corner [free_tracks M7 x $x0 $x1 $y_low $y_high] $corner_tracks $corner_keep]
    foreach name $names x [spread $names $tracks] {
      place_pin -pin_name $name -layer M7 -location [list [expr { double($x) / $units }] $y] -pin_size [list 0.032 $length]
    }
  }
}

# east and west within the spine, on M4 and M6 in turn
set low [expr { round(($spine_y0 + 0.5) * $units) }]
set high [expr { round(($spine_y1 - 0.5) * $units) }]
foreach {side x_low x_high x} [list east [expr { $die_right - $edge }] $die_right [expr { $die_x1 - $length / 2 }] \
                                    west 0 $edge [expr { $length / 2 }]] {
  if { ![dict exists $pins $side] } {
    continue
  }
  set slots {}
  foreach layer {M4 M6} {
    foreach y [free_tracks $layer y $low $high $x_low $x_high] {
      lappend slots [list $y $layer]
    }
  }
  set slots [lsort -integer -index 0 $slots]
  set names {}
  foreach prefix [dict keys $sides] {
    if { [dict get $sides $prefix] ne $side } {
      continue
    }
    set group {}
    foreach member [dict get $pins $side] {
      if { [string match "${prefix}*" [lindex $member 0]] } {
        lappend group $member
      }
    }
    lappend names {*}[ordered $group]
  }
  set positions [spread $names [lmap slot $slots {lindex $slot 0}]]
  foreach name $names y $positions {
    set layer [lindex [lsearch -inline -integer -index 0 $slots $y] 1]
    set width [expr { [[$tech findLayer $layer] getWidth] / double($units) }]
    place_pin -pin_name $name -layer $layer -location [list $x [expr { double($y) / $units }]] -pin_size [list $length $width]
  }
}

dict for {side members} $pins {
  utl::info FLW 953 "pins $side: [llength $members]"
}
