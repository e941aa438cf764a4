# clock paths take derates of their own in the repairs, because the coupling model leaves clock nets as they are
# while the crosstalk check reads their couplings twice on the late side and not at all on the early side
if { [info exists ::env(COUPLING_CLOCK_DERATE)] && [llength $::env(COUPLING_CLOCK_DERATE)] == 2 } {
  lassign $::env(COUPLING_CLOCK_DERATE) late early
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -clock $kind -late $late
    set_timing_derate -clock $kind -early $early
  }
  utl::info FLW 984 "clock paths derated $late late and $early early in the repairs"
}
