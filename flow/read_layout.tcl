# one level's routed netlist and parasitics at one corner, any macro by its Liberty view
# the kit's Liberty puts timing groups on output pins, and the warning repeats for every cell
suppress_msg 1212

set corner $::env(VIEW_CORNER)
define_corners $corner
foreach library $::env(VIEW_LIBS) {
  read_liberty -corner $corner $library
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_DESIGN)
read_spef -corner $corner $::env(VIEW_SPEF)
