# spare cells stay where legalization put them: later repair steps place cells again and moved a whole cluster 16 um
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
utl::info FLW 811 "spare cells: $fixed fixed in place"

source $::env(FLOW_DIR)/report_place.tcl
