source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) ../base/6_1_fill.sdc
read_spef $::env(ECO_SPEF)
set_propagated_clock [all_clocks]

# tile clock pins
# the tree builder balances a tile's clock pin by the insertion delay in the tile's timing view, and flat timing
# of the routed levels then has the tile's registers up to 18 ps ahead of the top's. Each tile's own leaf buffer
# gets the Vt that brings the tile's registers nearest the top's mean arrival. A change of Vt keeps the cell's
# outline and pins, so no wire changes. In flat timing of the routed tile its registers lie a median 147 ps
# behind its clock pin at the slow corner.
set tile_latency 147.0
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if { $ref ne "rename_tile" && ![string match ICG* $ref] } {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
set target [expr { $mean - $tile_latency }]
utl::info FLW 971 [format "top registers of clk: mean arrival %.1f ps over %d, tile clock pins aimed at %.1f ps" \
  $mean [llength $arrivals] $target]

foreach tile [get_cells -filter "ref_name == rename_tile" *] {
  set pin [get_pins [get_full_name $tile]/clk]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set master [get_property $driver ref_name]
  set before [get_property $pin arrival_max_rise]
  set best $master
  set best_error [expr { abs($before - $target) }]
  foreach vt {SL L R} {
    set cell [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$vt]
    replace_cell $driver $cell
    set error [expr { abs([get_property $pin arrival_max_rise] - $target) }]
    if { $error < $best_error } {
      set best $cell
      set best_error $error
    }
  }
  replace_cell $driver $best
  utl::info FLW 972 [format "%s: %s %s to %s, clock pin %.1f to %.1f ps" [get_full_name $tile] \
    [get_full_name $driver] $master $best $before [get_property $pin arrival_max_rise]]
}

# hold delay cells on the worst setup paths
# hold repair for the fast corner can leave delay cells on a path that setup then needs. On a path below the setup
# target at the slow corner each such cell goes to SLVT, which keeps its outline and pins and so every wire, as long as
# the path's endpoint keeps the hold slack given at the fast corner
if { [info exists ::env(TOP_ECO_SETUP_TARGET)] && $::env(TOP_ECO_SETUP_TARGET) ne "" } {
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
                      -slack_max $::env(TOP_ECO_SETUP_TARGET)] {
    set endpoint [$path_end pin]
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if { ![regexp {^HB\w+_ASAP7_75t_R$} $master] } {
        continue
      }
      set before [get_property $endpoint slack_max]
      replace_cell $cell [regsub {_R$} $master _SL]
      if { [get_property $endpoint slack_min] < $::env(TOP_ECO_HOLD_KEEP) } {
        replace_cell $cell $master
        continue
      }
      incr swapped
      utl::info FLW 982 [format "%s: %s to SLVT, %s setup %.1f to %.1f ps, hold %.1f ps" [get_full_name $cell] $master \
        [get_full_name $endpoint] $before [get_property $endpoint slack_max] [get_property $endpoint slack_min]]
    }
  }
  utl::info FLW 983 "$swapped delay cells on setup paths below $::env(TOP_ECO_SETUP_TARGET) ps moved to SLVT"
}

report_clock_skew -setup -scenes slow -digits 1
report_checks -path_delay max -scenes slow -format end -group_path_count 5 -digits 1
report_checks -path_delay min -scenes fast -format end -group_path_count 5 -digits 1

# nets under a port's name
# the scan stitch moves a tied scan output onto its chain and leaves the tie's net, which also holds a tile's
# lane_id pin, under the port's name. A reader of the DEF joins a net of that name to the port, so it is renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  set port_net [$bterm getNet]
  if { $net != "NULL" && $port_net != "NULL" && [$port_net getName] ne [$bterm getName] } {
    set name "tie_[regsub -all {[][]} [$bterm getName] _]"
    $net rename $name
    utl::info FLW 973 "net [$bterm getName] renamed $name, the port is on [$port_net getName]"
  }
}

# every spare cell still there after the ECO
source $::env(FLOW_DIR)/spare_check.tcl

write_db $::env(RESULTS_DIR)/6_1_fill.odb
