# routed spine on M4 and M6, loop bits and ruled nets highlighted
# runs in the GUI off screen, since highlights need it
source $::env(FLOW_DIR)/image_layout.tcl
set block [ord::get_db_block]
source $::env(FLOW_DIR)/rename/bus_nets.tcl

set listing [open $::env(IMAGE_NETS) w]
foreach {class prefixes} {loop {bc_dst_ bc_flags_} wakeup {wk_} restore {rs_}} {
  lassign [spine_bus_nets $block $prefixes] bits nets
  if { $class eq "loop" } {
    foreach name $nets {
      select -type Net -name $name -highlight 0
    }
  }
  puts $listing "$class bits $bits nets [llength $nets][expr { $class eq "loop" ? " highlighted in group 0" : "" }]"
}
set group 1
set ruled 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] ne "NULL" } {
    select -type Net -name [$net getName] -highlight $group
    incr ruled
  }
}
puts $listing "ruled nets $ruled highlighted in group $group"
close $listing

set options {}
foreach layer {M1 M2 M3 M5 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -area $::env(IMAGE_SPINE) -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
exit
