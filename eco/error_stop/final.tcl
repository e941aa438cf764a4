# the spliced design as the variant's database ahead of the flow's final report
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_spliced.def

set block [ord::get_db_block]
set stream [open $::env(RESULTS_DIR)/eco_nets.txt]
set changed [split [string trim [read $stream]] \n]
close $stream
foreach name $changed {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net getWire] == "NULL" } {
    utl::error FLW 930 "changed net $name has no wire in the spliced design"
  }
}
source $::env(FLOW_DIR)/spare_check.tcl
utl::info FLW 931 "[llength [$block getInsts]] cells, [llength [$block getNets]] nets, [llength $changed] nets routed again"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
