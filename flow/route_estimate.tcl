source $::env(FLOORPLAN_TCL)
read_db $::env(ROUTE_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set top_layer $floorplan(max_layer,[[ord::get_db_block] getName])
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

global_route -allow_congestion -critical_nets_percentage 0 \
  -congestion_report_file $::env(ROUTE_REPORT) -verbose
