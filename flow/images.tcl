set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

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
