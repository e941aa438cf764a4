# the top's repair settings (release 1.2 recovery), sourced by each step that estimates or routes wires: before
# global placement and the placement repair, after the clock tree and before global routing

# TOP_NOISE_CURES: 0 ends the layout tool's buffering of nets into and over the tiles against crosstalk, which no
# limit of the specification or check of the sign-off asks for; kept in the database
if { [info exists ::env(TOP_NOISE_CURES)] && $::env(TOP_NOISE_CURES) ne "" } {
  set_signoff_parts -noise_cures $::env(TOP_NOISE_CURES)
  utl::info FLW 990 "noise cures $::env(TOP_NOISE_CURES)"
}

# release 1.5: repairs aim at the coupling model (COUPLING_AIM, tools/coupling_aim.tcl), with no noise cures
source [file join [file dirname [info script]] coupling_aim.tcl]

# TOP_MAX_FANOUT: the fanout that repair keeps on every net but the clocks. Without the crosstalk buffering, repair
# left one net of the scan enable's tree at 65 pins (64 loads), over the 64 pins that the floorplan check allows it.
if { [info exists ::env(TOP_MAX_FANOUT)] && $::env(TOP_MAX_FANOUT) ne "" } {
  set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]
}

# TOP_WIRE_RC: the placement estimate of signal wires from the layers that the spine's long wires take, M4 and M6
# east to west and M5 north to south, in place of the platform's one value for all (M3's resistance). Each step
# loads the platform's values again, so each estimate on a placement sets them anew.
if { [info exists ::env(TOP_WIRE_RC)] && $::env(TOP_WIRE_RC) eq "1" } {
  set_wire_rc -signal -layers {M4 M5 M6}
  utl::info FLW 993 "signal wire estimate from M4, M5 and M6"
}

# TOP_BUS_LAYERS: the nets between the spine and the tiles' bus pins keep to these layers in routing and in the
# estimates, and the buffers added on them later take the same range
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

# TOP_PORT_BUFFERS: every output port gets a buffer of its own. The flow buffers the ports before global placement,
# and the scan stitch after it joins each chain's last flop to its scan_out port, so a chain whose last flop also
# drives logic leaves that port on the logic's net. The crosstalk buffering used to put a buffer there by chance.
# Done before the placement repair only (flow/rename/pre_resize.tcl sets ::top_buffer_outputs), since the flow
# takes every buffer out again before global placement.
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
