# double spacing on the spine buses' bits
if { [info exists ::env(BUS_NDR_PINS)] && [string trim $::env(BUS_NDR_PINS)] ne "" } {
  set block [ord::get_db_block]
  if { [$block findNonDefaultRule bus_space] eq "NULL" } {
    create_ndr -name bus_space -spacing *2
  }
  source $::env(FLOW_DIR)/rename/bus_nets.tcl
  lassign [spine_bus_nets $block $::env(BUS_NDR_PINS)] bits nets
  foreach name $nets {
    assign_ndr -ndr bus_space -net $name
  }
  utl::info FLW 986 "bus rule: [llength $nets] nets of $bits tile pins ($::env(BUS_NDR_PINS)) double spacing"
}
