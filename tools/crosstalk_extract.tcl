# extraction for the timing under coupling, every coupling kept by pairs of nets
# clock nets are also written alone, since the coupling model leaves propagated clocks as they are and the
# crosstalk check times their couplings itself
read_db $::env(XT_DB)
source $::env(XT_RC)
if { [info exists ::env(XT_LAYER_RC)] && $::env(XT_LAYER_RC) ne "" } {
  source $::env(XT_LAYER_RC)
}
extract_parasitics -pairs -coupling_threshold 0 -ext_model_file $::env(XT_RULES)
write_spef $::env(XT_SPEF)
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    lappend clock_nets [$net getName]
  }
}
if { ![llength $clock_nets] } {
  utl::error FLW 964 "no net of signal type CLOCK in $::env(XT_DB)"
}
write_spef -nets [get_nets $clock_nets] $::env(XT_CLOCK_SPEF)
set channel [open $::env(XT_CLOCK_NETS) w]
puts $channel [join $clock_nets "\n"]
close $channel
# the netlist leaves out fill, decap and tap cells, which have no timing view, so that a flat timing session can link
# the levels by their Verilog alone and keep the tiles as instances
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(XT_NETLIST)
