source $::env(TOP_REPAIR_SETTINGS)

# double spacing on the bus bits
source $::env(FLOW_DIR)/rename/bus_ndr.tcl

# M7 over the tiles carries only straight decode and dispatch wires, which need none of the room that the
# adjustment keeps for pin access; with it the global router moved dispatch wires sideways at their pins,
# and over a tile the only sideways layer is M6, which the tile's obstruction covers
set_global_routing_layer_adjustment M7 0.0

# M7 keep-out along both spine edges
# a spine net whose M7 wire starts at the spine's edge takes the track of the tile-crossing wire that lands
# there. The router then shifts that wire by a track over its whole length and jogs at the die pin, on M6
# inside the tile. The band keeps spine nets on M7 a micron clear of the edge, where the crossing wires drop
# to M6. It is removed after detailed routing.
source $::env(FLOORPLAN_TCL)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
lassign $floorplan(spine) spine_x0 spine_y0 spine_x1 spine_y1
set halo $floorplan(spine_halo)
set band 1.08
foreach {low high} [list [expr { $spine_y0 + $halo }] [expr { $spine_y0 + $halo + $band }] \
                        [expr { $spine_y1 - $halo - $band }] [expr { $spine_y1 - $halo }]] {
  odb::dbObstruction_create $block $m7 [expr { round($spine_x0 * $units) }] [expr { round($low * $units) }] \
    [expr { round($spine_x1 * $units) }] [expr { round($high * $units) }]
}
