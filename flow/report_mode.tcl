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
# one line a corner with the worst setup and hold slack, to set beside the sign-off's
set channel [open $report w]
foreach scene {slow fast} {
  set line "[file rootname [file tail $::env(MODE_SDC)]] $scene:"
  foreach {check min_max} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1] {
      set slack [get_property $path slack]
      if { $worst eq "" || $slack < $worst } { set worst $slack }
    }
    append line " $check [format %.1f $worst]"
  }
  puts $channel $line
}
close $channel
foreach scene {slow fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end -digits 1 >> $report
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end -digits 1 >> $report
}
report_checks -path_delay min -scenes fast -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
