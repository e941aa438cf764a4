source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MODE_ODB)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report $::env(MODE_REPORT)
file delete $report
foreach scene {slow fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end -digits 1 >> $report
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end -digits 1 >> $report
}
report_checks -path_delay min -scenes fast -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
