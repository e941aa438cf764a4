set block [ord::get_db_block]
set stage [expr { [info exists ::env(PLACE_REPORT)] ? $::env(PLACE_REPORT) : "3_place" }]
set report $::env(REPORTS_DIR)/${stage}_timing.rpt
estimate_parasitics -placement

set scene slow
set late_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set late_wns [sta::format_time [sta::worst_slack_cmd max] 1]
set early_wns [sta::format_time [sta::worst_slack_cmd min] 1]
set summary "$stage timing: setup WNS $late_wns TNS $late_tns, hold WNS $early_wns (ps, all corners)"
utl::info FLW 931 $summary

set channel [open $report w]
puts $channel $summary
close $channel

report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay max -scenes $scene -group_path_count 40 -endpoint_path_count 1 \
  -format end -digits 1 >> $report

# map-update loop: the broadcast from the IN register and head windows into the maps and ready tables
if { [$block getName] eq "rename" } {
  set loop [get_pins -quiet -hierarchical u_tile*/bc_*]
  if { [llength $loop] == 0 } {
    set loop [get_pins -quiet */bc_*]
  }
  set loop_option -through
} else {
  set loop [get_ports bc_*]
  set loop_option -from
}
if { [llength $loop] > 0 } {
  set channel [open $report a]
  puts $channel "\nmap-update loop ($loop_option [llength $loop] broadcast pins)"
  close $channel
  report_checks -path_delay max -scenes $scene $loop_option $loop -group_path_count 5 \
    -format full_clock_expanded -fields {fanout capacitance} -digits 1 >> $report
  report_checks -path_delay max -scenes $scene $loop_option $loop -group_path_count 20 \
    -endpoint_path_count 1 -format end -digits 1 >> $report
}

# the tile's end of the loop, unit by unit (map write, ready clear, bypass into RN)
if { [$block getName] ne "rename" && [llength $loop] > 0 } {
  set units {}
  foreach pin [all_registers -data_pins] {
    if { [regexp {^([^./]+)\.} [get_full_name $pin] -> unit] } {
      dict lappend units $unit $pin
    }
  }
  dict for {unit pins} $units {
    set channel [open $report a]
    puts $channel "\nmap-update loop into $unit"
    close $channel
    report_checks -path_delay max -scenes $scene -from $loop -to $pins -group_path_count 1 -format end -digits 1 >> $report
  }
}

report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 >> $report

write_def $::env(RESULTS_DIR)/$stage.def
