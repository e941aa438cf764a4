# spare flops stay off the tree builder's sinks: as sinks they drew ten more leaf buffers into the tile,
# 31 uW against its power target; flow/spare_leaf.tcl joins each to the nearest ungated leaf after the tree
set detached 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] && [[$inst getMaster] isSequential] } {
    [$inst findITerm CLK] disconnect
    incr detached
  }
}
utl::info FLW 812 "spare cells: $detached spare flops taken off the clock for the tree builder"
