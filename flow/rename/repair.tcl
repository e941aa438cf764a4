# hold repair alone is given the kit's delay cells, because with every cell of fractional drive barred it strings
# BUFx2 and BUFx4 at about 13 and 18 ps each at FF, where HB4xp67 gives about 34 ps in the area of a BUFx4

proc ::top_repair_timing { } {
  repair_timing_helper -setup
  set freed {}
  if { [info exists ::env(TOP_HOLD_CELLS)] && $::env(TOP_HOLD_CELLS) ne "" } {
    foreach pattern $::env(TOP_HOLD_CELLS) {
      foreach cell [get_lib_cells -quiet */$pattern] {
        lappend freed $cell
      }
    }
    if { [llength $freed] == 0 } {
      utl::error FLW 991 "no library cell matches TOP_HOLD_CELLS ($::env(TOP_HOLD_CELLS))"
    }
    unset_dont_use $freed
    utl::info FLW 992 "hold repair may use [llength $freed] delay cells: $::env(TOP_HOLD_CELLS)"
  }
  repair_timing_helper -hold
  if { [llength $freed] > 0 } {
    set_dont_use $freed
  }
}
