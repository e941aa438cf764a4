# slack of the paths that the ECO touches, from a routed database and its extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_ODB) $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)
set_propagated_clock [all_clocks]

proc slack_of {setup args} {
  set paths [find_timing_paths -sort_by_slack -path_delay [expr { $setup ? "max" : "min" }] {*}$args]
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc registers {name} {
  return [get_pins -hierarchical "$name\$*/CLK"]
}

set ready [get_pins -hierarchical u_ingress.dec_ready_q*/D]
puts "path | setup SS (ps) | hold FF (ps)"
puts "dec_valid to dec_ready_q | [slack_of 1 -from [get_ports dec_valid] -to $ready -scenes slow] | [slack_of 0 -from [get_ports dec_valid] -to $ready -scenes fast]"
foreach name {u_hold_sync.stages\[1\] u_ingress.err_credit u_cond_block.err_open u_events.err_retire} {
  set from [registers $name]
  puts "[string map {\\ ""} $name] to dec_ready_q | [slack_of 1 -from $from -to $ready -scenes slow] | [slack_of 0 -from $from -to $ready -scenes fast]"
  puts "[string map {\\ ""} $name], every path | [slack_of 1 -from $from -scenes slow] | [slack_of 0 -from $from -scenes fast]"
}
puts "dec_ready_q, every path | [slack_of 1 -to $ready -scenes slow] | [slack_of 0 -to $ready -scenes fast]"
puts "design | [slack_of 1 -scenes slow] | [slack_of 0 -scenes fast]"
