# spine buses' worst setup slack at SS on the placement estimates and on the routed extraction
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BUS_ODB)
set ::clock_tree_built 1
read_sdc $::env(BUS_SDC)
set_propagated_clock [all_clocks]

set buses {
  "map writes" {bc_dst_*}
  "flag writes" {bc_flags_*}
  "wakeups" {wk_*}
  "restore" {rs_*}
  "readout index" {ro_index*}
}

proc bus_line { label } {
  set line [format "%-28s" $label]
  foreach {name pattern} $::buses {
    set pins [get_pins -quiet u_tile_*/$pattern]
    if { [llength $pins] == 0 } {
      utl::error FLW 997 "no tile pin matches $pattern"
    }
    set worst ""
    foreach path [find_timing_paths -path_delay max -scenes slow -to $pins -group_path_count 1] {
      set slack [get_property $path slack]
      if { $worst eq "" || $slack < $worst } { set worst $slack }
    }
    if { $worst eq "" } {
      append line [format " %14s" "no path"]
    } else {
      append line [format " %14s" [format %.1f $worst]]
    }
  }
  return $line
}

set channel [open $::env(BUS_REPORT) w]
set header [format "%-28s" "parasitics"]
foreach {name pattern} $buses { append header [format " %14s" $name] }
puts $channel $header
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts $channel [bus_line "placement estimate"]
set_wire_rc -signal -h_resistance [expr { (2.03083E-02 + 1.18619E-02) / 2 }] \
  -h_capacitance [expr { (1.89434E-01 + 1.76146E-01) / 2 }] -v_resistance 1.93005E-02 -v_capacitance 1.71593E-01
estimate_parasitics -placement
puts $channel [bus_line "estimate from M4, M5, M6"]
read_spef $::env(BUS_SPEF)
puts $channel [bus_line "routed, flow's extraction"]
close $channel
