# no crosstalk buffering into and over the tiles, which no limit or sign-off check asks for (kept in the database)
if { [info exists ::env(TOP_NOISE_CURES)] && $::env(TOP_NOISE_CURES) ne "" } {
  set_signoff_parts -noise_cures $::env(TOP_NOISE_CURES)
  utl::info FLW 990 "noise cures $::env(TOP_NOISE_CURES)"
}

# repairs aim at the coupling model, with no noise cures
source [file join [file dirname [info script]] coupling_aim.tcl]

# fanout limit on every net but the clocks, because without the crosstalk buffering repair left a scan enable
# net at 65 pins, over the 64 that the floorplan check allows
if { [info exists ::env(TOP_MAX_FANOUT)] && $::env(TOP_MAX_FANOUT) ne "" } {
  set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]
}

# signal wire estimate from the spine layers, set anew on each placement since each step loads the platform's
# one value for all layers again
if { [info exists ::env(TOP_WIRE_RC)] && $::env(TOP_WIRE_RC) eq "1" } {
  set_wire_rc -signal -layers {M4 M5 M6}
  utl::info FLW 993 "signal wire estimate from M4, M5 and M6"
}

# bus nets and their later buffers kept to a layer range
if { [info exists ::env(TOP_BUS_LAYERS)] && $::env(TOP_BUS_LAYERS) ne "" } {
  set bus_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
      if { [regexp {^(bc_|wk_|rs_|ro_|op_|opd_)} [[$iterm getMTerm] getName]] } {
        lappend bus_nets [$net getName]
      }
    }
  }
  set bus_nets [lsort -unique $bus_nets]
  set_net_routing -layers $::env(TOP_BUS_LAYERS) [get_nets $bus_nets]
  utl::info FLW 994 "[llength $bus_nets] nets to the tiles' bus pins kept to $::env(TOP_BUS_LAYERS)"
}

# a buffer on every output port, because the scan stitch joins a chain's last flop to its scan_out port even
# where that flop drives logic
# placement repair only (::top_buffer_outputs), since the flow takes every buffer out before global placement
if { [info exists ::env(TOP_PORT_BUFFERS)] && $::env(TOP_PORT_BUFFERS) eq "1" && [info exists ::top_buffer_outputs] } {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "OUTPUT" } { continue }
    set net [$bterm getNet]
    if { $net eq "NULL" || [llength [$net getITerms]] == 0 } { continue }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "NULL" } { continue }
    set master [[$driver getInst] getMaster]
    if { [$master isBlock] || [string match BUF* [$master getName]] } { continue }
    lassign [[$driver getInst] getLocation] x y
    set units [expr { double([$block getDbUnitsPerMicron]) }]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] \
      -location [list [expr { $x / $units }] [expr { $y / $units }]] -buffer_name output -net_name [$bterm getName]_buffered]
    utl::info FLW 996 "output port [$bterm getName] on the net of [[$driver getInst] getName] gets the buffer [get_full_name $buffer]"
  }
}
