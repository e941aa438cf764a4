# the flow's repair on global routes, with setup and hold apart so that only hold repair uses the delay cells
source $::env(FLOW_DIR)/rename/repair.tcl

estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
top_repair_timing
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

# TOP_RECOVER_POWER: cells that setup repair left larger, lower in threshold or buffered where their paths keep
# slack go back, for power, down to TOP_RECOVER_SETUP_MARGIN of setup slack on these estimates
if { [info exists ::env(TOP_RECOVER_POWER)] && $::env(TOP_RECOVER_POWER) ne "" } {
  global_route -start_incremental
  repair_timing -recover_power $::env(TOP_RECOVER_POWER) -setup_margin $::env(TOP_RECOVER_SETUP_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
  estimate_parasitics -global_routing
}

# the repair's buffers bring new bus nets, which take the bus rule too
source $::env(FLOW_DIR)/rename/bus_ndr.tcl

# detailed routing without the aim at the coupling model
source $::env(FLOW_DIR)/../tools/coupling_aim_route.tcl
