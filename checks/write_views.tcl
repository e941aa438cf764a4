read_db $::env(VIEW_ODB)
if { [info exists ::env(VIEW_NETLIST)] } {
  write_verilog $::env(VIEW_NETLIST)
}
if { [info exists ::env(VIEW_DEF)] } {
  write_def $::env(VIEW_DEF)
}

# placed or routed without extraction: parasitics estimated from where the cells stand
if { [info exists ::env(VIEW_SPEF)] } {
  foreach library $::env(VIEW_LIBS) {
    read_liberty $library
  }
  source $::env(VIEW_RC)
  estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
}
