# both levels' routed netlists and parasitics at one corner, tiles flat inside the top
set corner $::env(FLAT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if { ![string match *rename_tile* [file tail $lib]] } {
    read_liberty $lib
  }
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rename

read_spef $::env(FLAT_TOP_SPEF)
foreach inst [get_cells -filter "ref_name == rename_tile" *] {
  read_spef -path [get_full_name $inst] $::env(FLAT_TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set report $::env(FLAT_REPORT)
file delete $report
report_clock_latency -clock clk -digits 1 >> $report
report_clock_skew -setup -clock clk -digits 1 >> $report
report_clock_skew -hold -clock clk -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -through [get_pins u_tile_*/bc_*] -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
