# the top's detailed routing runs without the aim, because under set_signoff_aim the router leads long lone wires
# off blocks that have no drawn view (DRT-9958), which left dispatch wires shorted into the tiles' M6 obstruction
if { [info exists ::env(COUPLING_AIM)] && $::env(COUPLING_AIM) eq "1" } {
  set_signoff_aim -off
  utl::info FLW 985 "the aim at the coupling model is off for detailed routing"
}
