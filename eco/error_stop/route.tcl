# routes only the changed nets of the connected database, in a session of its own read from its DEF
# the router makes way by moving wires that it has loaded, so every other net is held as a special net, with its
# wires and vias as special shapes, which the router keeps clear of and never moves
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_connect.def

set block [ord::get_db_block]
set stream [open $::env(RESULTS_DIR)/eco_nets.txt]
set changed [split [string trim [read $stream]] \n]
close $stream
foreach name $changed {
  if { [$block findNet $name] == "NULL" } {
    utl::error FLW 920 "changed net $name is not in the design"
  }
}

# held nets
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if { [$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0 } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set position [$shape getViaXY]
      if { [$shape getTechVia] != "NULL" } {
        odb::dbSBox_create $special [$shape getTechVia] {*}$position NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] {*}$position NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 921 "held $held nets with $shapes shapes; routes [llength $changed] nets"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

foreach name $changed {
  set net [$block findNet $name]
  if { [$net getWire] == "NULL" } {
    utl::error FLW 922 "changed net $name has no wire after routing"
  }
  utl::info FLW 923 [format "%s: %.1f um" $name [expr { [[$net getWire] getLength] / double([$block getDbUnitsPerMicron]) }]]
}
write_def $::env(RESULTS_DIR)/6_0_routed.def
