# the map's write selects and read ports sit in a column along the west edge, and their vertical
# wires overflowed M3 and M5 at mid-height; one free site beside each map cell widens that column
set map_cells [get_cells -hierarchical u_map.*]
set_placement_padding -instances $map_cells -left 1 -right 1
utl::info FLW 961 "placement padding on [llength $map_cells] map cells"

# repairs aim at the coupling model
if { [info exists ::env(COUPLING_AIM_TCL)] } {
  source $::env(COUPLING_AIM_TCL)
}
