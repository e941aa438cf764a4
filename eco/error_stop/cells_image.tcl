set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(IMAGE_TILE_LEF)
read_def $::env(IMAGE_DEF)

# cells alone, so that the wires can be drawn on them by layer
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) {*}$options -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} $::env(IMAGE_PNG)
