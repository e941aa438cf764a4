source $::env(FLOW_DIR)/rename/spine_grid.tcl
source $::env(FLOW_DIR)/rename/pins.tcl
