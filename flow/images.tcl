source [file join [file dirname [info script]] image_layout.tcl]

# cells, with the grid and wires of the given layers only
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if { $layer ni $::env(IMAGE_LAYERS) } {
    lappend options -display_option [list Layers/$layer false]
  }
}
set wires [expr { [info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES) }]
if { !$wires } {
  lappend options -display_option {Nets/Signal false}
  lappend options -display_option {Nets/Clock false}
}
# exactly the die, so that marks can be drawn on the picture from the DEF's coordinates
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr { double($value) / $units } }]
save_image -area $area -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
