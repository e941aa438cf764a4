read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# the stitched chains change what the scan outputs carry, so they leave the comparison on both sides
set removed 0
foreach bterm [$block getBTerms] {
  if { [string match $::env(NETLIST_REMOVE_PORTS) [$bterm getName]] } {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
utl::info FLW 981 "$removed ports removed from the netlist"

# cells without signal pins (taps, fillers) have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
