# release 1.5: the top's detailed routing runs without the aim at the coupling model. Under set_signoff_aim the router
# leads long lone wires off blocks that have no drawn view (DRT-9958), and over the tiles that moved the dispatch wires
# at their die pins into the tiles' obstruction on M6 (101 shorts left after seven passes on the first run with the
# aim). flow/rename/detail_route.tcl sets the aim again (tools/coupling_aim.tcl) for the repair on the routes.
if { [info exists ::env(COUPLING_AIM)] && $::env(COUPLING_AIM) eq "1" } {
  set_signoff_aim -off
  utl::info FLW 985 "the aim at the coupling model is off for detailed routing"
}
