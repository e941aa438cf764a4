# extraction of a routed level for the timing under coupling (make check-crosstalk): the flow's rules, every coupling
# kept by pairs of nets down to 0 fF, written as SPEF beside the level's netlist
# the clock network's nets (signal type CLOCK, set by the tree builder) are also written alone, with their names, since
# the layout tool's coupling model leaves propagated clocks as they are and the check times their couplings itself
# XT_DB, XT_RULES, XT_RC (sourced: the platform's wire values), XT_LAYER_RC (optional, sourced after), XT_SPEF,
# XT_CLOCK_SPEF, XT_CLOCK_NETS, XT_NETLIST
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
