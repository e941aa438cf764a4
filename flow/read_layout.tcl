# one level's routed netlist and parasitics at both corners, any macro by its Liberty view
# the kit's Liberty puts timing groups on output pins, and the warning repeats for every cell
suppress_msg 1212

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(VIEW_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_DESIGN)

foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEW_SPEF)
}
