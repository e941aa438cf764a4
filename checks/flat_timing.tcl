foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# both levels linked flat
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rename

# parasitics before constraints, so that the mean clock arrival in the constraints sees them
set tiles [get_cells -filter "ref_name == rename_tile" *]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

proc last_number { command } {
  with_output_to_variable text $command
  return [lindex $text end]
}

set figures [open $::env(FLAT_FIGURES) w]
puts $figures "tiles [llength $tiles]"
puts $figures "setup_wns_ps [last_number {report_worst_slack -max -digits 2}]"
puts $figures "setup_tns_ps [last_number {report_tns -max -digits 2}]"
puts $figures "hold_wns_ps [last_number {report_worst_slack -min -digits 2}]"
puts $figures "hold_tns_ps [last_number {report_tns -min -digits 2}]"

# a spare flop with D, SI and SE all on its own cluster's tie net holds a constant, so it is counted apart
proc tied_spare { cell } {
  set name [get_full_name $cell]
  set leaf [lindex [split $name /] end]
  if { ![regexp {^spare_(r\d+c\d+)_} $leaf -> cluster] } {
    return 0
  }
  set tie [join [lreplace [split $name /] end end spare_${cluster}_tie_lo] /]
  foreach port {D SI SE} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name/$port]]
    if { [llength $net] != 1 || [get_full_name $net] ne $tie } {
      return 0
    }
  }
  return 1
}

# every other scan register loads as scan_en says, from its scan input in shift mode
set scan_enable [sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]]
set spares 0
set unshifted {}
foreach cell [all_registers -cells] {
  if { [tied_spare $cell] } {
    incr spares
    continue
  }
  set enable [get_pins -quiet [get_full_name $cell]/SE]
  if { [llength $enable] && [sta::pin_sim_logic_value $enable] ne $scan_enable } {
    lappend unshifted [get_full_name $cell]
  }
}
puts $figures "spare_flops $spares"
puts $figures "unshifted [llength $unshifted] [lrange $unshifted 0 2]"

# clock arrival at every register of clk, late side
set latest -1e30
set earliest 1e30
set unclocked {}
set registers 0
foreach pin [all_registers -clock_pins] {
  if { [tied_spare [get_cells -of_objects $pin]] } {
    continue
  }
  set names [lmap clock [get_property $pin clocks] { get_name $clock }]
  if { ![llength $names] } {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if { "clk" ni $names } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    lappend unclocked [get_full_name $pin]
    continue
  }
  incr registers
  if { $arrival > $latest } {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if { $arrival < $earliest } {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}
puts $figures "registers $registers"
puts $figures "unclocked [llength $unclocked] [lrange $unclocked 0 2]"
if { $registers } {
  puts $figures "insertion_max_ps [format %.2f $latest] $latest_pin"
  puts $figures "insertion_min_ps [format %.2f $earliest] $earliest_pin"
  puts $figures "skew_ps [format %.2f [expr { $latest - $earliest }]]"
}
close $figures

report_checks -path_delay max -format full_clock -digits 2 > $::env(FLAT_REPORT)
report_checks -path_delay min -format full_clock -digits 2 >> $::env(FLAT_REPORT)
report_clock_latency -digits 2 >> $::env(FLAT_REPORT)
report_clock_skew -digits 2 >> $::env(FLAT_REPORT)
report_parasitic_annotation -report_unannotated >> $::env(FLAT_REPORT)
