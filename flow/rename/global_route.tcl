# M7 over the tiles carries only straight decode and dispatch wires, which need none of the room that the
# adjustment keeps for pin access; with it the global router moved dispatch wires sideways at their pins,
# and over a tile the only sideways layer is M6, which the tile's obstruction covers
set_global_routing_layer_adjustment M7 0.0
