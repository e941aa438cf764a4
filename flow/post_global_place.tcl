# after the first global placement: the scan chains, then the spare cells, which join no chain
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
