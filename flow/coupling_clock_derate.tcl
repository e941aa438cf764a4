# release 1.5: the clock's share of the coupling in the repairs (implementation plan, section Signal integrity). The
# layout tool's coupling model, at which the repairs aim, leaves clock nets as they are, while make check-crosstalk
# reads their couplings twice on the late side and not at all on the early side. On the baseline that moved clock
# latencies at SS by +15% to +23% late and -23% to -24% early (runs/crosstalk.rst, section Directions applied), on top
# of the constraints' 5% derates. Clock paths therefore take late and early derates of their own in the repairs, so
# that hold repair pads the paths that the check's capturing clock will catch, and setup repair the other way round.
# COUPLING_CLOCK_DERATE: "late early", the clock paths' cell and net derates; empty for the constraints' own
if { [info exists ::env(COUPLING_CLOCK_DERATE)] && [llength $::env(COUPLING_CLOCK_DERATE)] == 2 } {
  lassign $::env(COUPLING_CLOCK_DERATE) late early
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -clock $kind -late $late
    set_timing_derate -clock $kind -early $early
  }
  utl::info FLW 984 "clock paths derated $late late and $early early in the repairs"
}
