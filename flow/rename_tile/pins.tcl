source $::env(FLOORPLAN_TCL)

set block [ord::get_db_block]
set side $floorplan(tile_side)
set margin [lindex $floorplan(tile_core) 0]

# order along the spine edge, west to east
# scan and readout run to the west end, wakeup and restore come from the east end,
# the lane's own IN and PL registers sit in the spine beside the tile's centre
set groups {scan_ ro_ rst lane_id op_ opd_ bc_ wk_ rs_}
set ordered {}
foreach prefix $groups {
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [string match "${prefix}*" $name] && $name ni $ordered } {
      regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
      lappend members [list $base [expr { $bit eq "" ? 0 : $bit }] $name]
    }
  }
  foreach member [lsort -index 0 [lsort -index 1 -integer $members]] {
    lappend ordered [lindex $member 2]
  }
}

set signal_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] ni {POWER GROUND} } {
    incr signal_count
  }
}
if { [llength $ordered] + 1 != $signal_count } {
  utl::error FLW 911 "tile pins: [llength $ordered] ordered and clk, but $signal_count signal ports"
}

# M3 tracks; the clock takes the centre track with a gap on either side
set track 0.036
set track_offset 0.009
set centre [expr { round(($side / 2 - $track_offset) / $track) }]
set span [expr { int(($side / 2 - $margin) / $track) }]
set half [expr { ([llength $ordered] + 1) / 2 }]
set gap 4
set step [expr { max(2, ($span - $gap) / $half) }]
set slots {}
for {set i 0} {$i < $half} {incr i} {
  lappend slots [expr { $centre - $gap - ($half - 1 - $i) * $step }]
}
for {set i 0} {$i < [llength $ordered] - $half} {incr i} {
  lappend slots [expr { $centre + $gap + $i * $step }]
}

set length 0.216
set y [expr { $side - $length / 2 }]
foreach name $ordered slot $slots {
  place_pin -pin_name $name -layer M3 -location [list [expr { $track_offset + $slot * $track }] $y] \
    -pin_size [list 0.018 $length]
}
place_pin -pin_name clk -layer M3 -location [list [expr { $track_offset + $centre * $track }] $y] \
  -pin_size [list 0.018 $length]
utl::info FLW 912 "tile pins: [expr { [llength $ordered] + 1 }] on the north edge on M3, every $step tracks"
