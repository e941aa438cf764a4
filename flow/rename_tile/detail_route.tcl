# hold repair under coupling
source $::env(FLOW_DIR)/../tools/coupled_hold_repair.tcl

# every spare cell still there after routing
source $::env(FLOW_DIR)/spare_check.tcl
