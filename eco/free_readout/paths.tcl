# slack of the readout paths that the ECO touches, from a routed database and its extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_ODB) $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)
set_propagated_clock [all_clocks]

set map_data [get_pins -hierarchical u_readout.map_data*/D]
set counts [get_pins -hierarchical {u_int_free_list.free_count* u_vec_free_list.free_count* u_flags_free_list.free_count*} -filter "direction == output"]
set retire_outputs [get_pins -hierarchical u_retire_map.*/Y]

proc slack_of {setup args} {
  set paths [find_timing_paths -sort_by_slack -path_delay [expr { $setup ? "max" : "min" }] {*}$args]
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc start_of {args} {
  set paths [find_timing_paths -sort_by_slack -path_delay max {*}$args]
  if { [llength $paths] == 0 } {
    return "-"
  }
  return [get_full_name [get_property [lindex $paths 0] startpoint]]
}

puts "path | setup SS (ps) | hold FF (ps) | worst start"
foreach tile [get_cells -filter "ref_name == rename_tile" *] {
  set through [get_pins [get_full_name $tile]/ro_data*]
  puts "[get_full_name $tile] ro_data to map_data | [slack_of 1 -through $through -to $map_data -scenes slow] | [slack_of 0 -through $through -to $map_data -scenes fast] | [start_of -through $through -to $map_data -scenes slow]"
}
puts "retirement map to map_data | [slack_of 1 -through $retire_outputs -to $map_data -scenes slow] | [slack_of 0 -through $retire_outputs -to $map_data -scenes fast] | [start_of -through $retire_outputs -to $map_data -scenes slow]"
puts "free counts to map_data | [slack_of 1 -from $counts -to $map_data -scenes slow] | [slack_of 0 -from $counts -to $map_data -scenes fast] | [start_of -from $counts -to $map_data -scenes slow]"
set count_inputs [get_pins -hierarchical {u_int_free_list.free_count*/D u_vec_free_list.free_count*/D u_flags_free_list.free_count*/D}]
puts "free counts to their own update | [slack_of 1 -from $counts -to $count_inputs -scenes slow] | [slack_of 0 -from $counts -to $count_inputs -scenes fast] | [start_of -from $counts -to $count_inputs -scenes slow]"
set ready [get_pins -hierarchical u_ingress.dec_ready_q*/D]
puts "free counts to dec_ready | [slack_of 1 -from $counts -to $ready -scenes slow] | [slack_of 0 -from $counts -to $ready -scenes fast] | [start_of -from $counts -to $ready -scenes slow]"
puts "dec_ready to its port | [slack_of 1 -to [get_ports dec_ready] -scenes slow] | [slack_of 0 -to [get_ports dec_ready] -scenes fast] | [start_of -to [get_ports dec_ready] -scenes slow]"
set apb_changed [get_pins -hierarchical {u_apb.map_entry*/D u_apb.map_tile*/D u_apb.map_request*/D u_apb.map_wait*/D u_apb.pready_q*/D u_apb.pslverr_q*/D}]
puts "APB registers of the copied cones | [slack_of 1 -to $apb_changed -scenes slow] | [slack_of 0 -to $apb_changed -scenes fast] | [start_of -to $apb_changed -scenes slow]"
puts "all map_data | [slack_of 1 -to $map_data -scenes slow] | [slack_of 0 -to $map_data -scenes fast] | [start_of -to $map_data -scenes slow]"
puts "design | [slack_of 1 -scenes slow] | [slack_of 0 -scenes fast] | [start_of -scenes slow]"
