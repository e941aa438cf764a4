# the M7 keep-out along the spine edges only steers the router, and the layout keeps no such shape
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "M7" } {
    odb::dbObstruction_destroy $obstruction
  }
}

# hold repair on the detailed routes, with the aim at the coupling model set again
# a few scan links lost up to 5 ps from the global routes to the detailed ones, more than the 2.6 ps of the hold
# margin, so they are repaired on the extraction
source $::env(TOP_REPAIR_SETTINGS)
if { [info exists ::env(TOP_ROUTED_HOLD_MARGIN)] && $::env(TOP_ROUTED_HOLD_MARGIN) ne "" } {
  source $::env(FLOW_DIR)/../tools/top_routed_repair.tcl
}

# every spare cell still there after routing
source $::env(FLOW_DIR)/spare_check.tcl
