source $::env(FLOORPLAN_TCL)

# standard cells only in the spine, less its halo along the tiles
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign $floorplan(spine) spine_x0 spine_y0 spine_x1 spine_y1
set low [expr { round(($spine_y0 + $floorplan(spine_halo)) * $units) }]
set high [expr { round(($spine_y1 - $floorplan(spine_halo)) * $units) }]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $low || [$box yMax] > $high } {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 943 "rows: $removed outside the spine removed, [llength [$block getRows]] left"

tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 -halo_width_y 0
