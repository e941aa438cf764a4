# release 1.5: a picture of the routed top's spine (implementation plan, section Signal integrity), M4 and M6 only,
# with the one-cycle loop's map-write and flag-write bits highlighted (the bits that the plan rules first) and every
# signal net that carries a non-default routing rule in a second colour; the wakeup and restore bits are counted only
# run in the GUI (highlights need it), off screen; FLOW_DIR, IMAGE_DEF, IMAGE_LEFS, IMAGE_SPINE (x0 y0 x1 y1 in um),
# IMAGE_WIDTH, IMAGE_PNG; IMAGE_NETS lists the nets by class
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
