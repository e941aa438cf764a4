# the M7 keep-out along the spine edges only steers the router, and the layout keeps no such shape
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "M7" } {
    odb::dbObstruction_destroy $obstruction
  }
}
