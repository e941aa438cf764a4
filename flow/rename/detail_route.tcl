# the M7 keep-out along the spine edges only steers the router, and the layout keeps no such shape
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "M7" } {
    odb::dbObstruction_destroy $obstruction
  }
}

# hold on the detailed routes (release 1.2): a few scan links lost up to 5 ps from the estimate on global routes to
# the detailed routes, more than the 2.6 ps that the hold margin allows for on the worst path; they are repaired on
# the flow's extraction, with routing and extraction again (tools/top_routed_repair.tcl)
# release 1.5: the repair on the routes aims at the coupling model again (COUPLING_AIM)
source $::env(TOP_REPAIR_SETTINGS)
if { [info exists ::env(TOP_ROUTED_HOLD_MARGIN)] && $::env(TOP_ROUTED_HOLD_MARGIN) ne "" } {
  source $::env(FLOW_DIR)/../tools/top_routed_repair.tcl
}

# release 1.5: hold repair on the routes under coupling (COUPLED_HOLD_MARGIN, tools/coupled_hold_repair.tcl)
source $::env(FLOW_DIR)/../tools/coupled_hold_repair.tcl

# every spare cell still there after routing
source $::env(FLOW_DIR)/spare_check.tcl
