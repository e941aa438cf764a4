# release 1.5: after the repair on global routes, which aims at the coupling model, cells go back to smaller sizes
# and higher thresholds where setup keeps TILE_RECOVER_SETUP_MARGIN under that model, for power (as the top's
# TOP_RECOVER_POWER, flow/rename/grt_repair.tcl); empty TILE_RECOVER_POWER leaves the flow's own behaviour
if { [info exists ::env(TILE_RECOVER_POWER)] && $::env(TILE_RECOVER_POWER) ne "" } {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -recover_power $::env(TILE_RECOVER_POWER) -setup_margin $::env(TILE_RECOVER_SETUP_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_tile_recover_power.rpt
  estimate_parasitics -global_routing
}
