# spare flops onto the built tree
source $::env(FLOW_DIR)/spare_leaf.tcl

# scan chains in the order of the tree's leaves (SCAN_LEAF_ORDER)
source $::env(FLOW_DIR)/scan_leaf_order.tcl

# routing rules of the clock nets (CLOCK_NDR)
source $::env(FLOW_DIR)/clock_ndr.tcl

# port budgets count from the mean clock arrival, which only the built tree gives
set ::clock_tree_built 1
source $::env(REPAIR_SDC_FILE)
if { [info exists ::env(COUPLING_AIM_TCL)] } {
  source $::env(COUPLING_AIM_TCL)
}
source $::env(FLOW_DIR)/coupling_clock_derate.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement

set ::env(PLACE_REPORT) 4_1_cts
source $::env(FLOW_DIR)/report_place.tcl
report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
