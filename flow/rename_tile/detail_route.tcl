# release 1.5: hold repair on the routes under coupling (COUPLED_HOLD_MARGIN, tools/coupled_hold_repair.tcl)
source $::env(FLOW_DIR)/../tools/coupled_hold_repair.tcl

# every spare cell still there after routing
source $::env(FLOW_DIR)/spare_check.tcl
