# timing of the routed top with the layout tool's model of switching neighbours, beside its plain timing
# The sign-off times the extracted layout with coupling capacitance taken as grounded, and no check of the
# specification looks at crosstalk. Release 1.2 turned off the tool's buffering against crosstalk into and over the
# tiles, so this report stands in: the worst setup and hold of each corner in functional mode, first plain, then
# with the aim's coupling terms alone (set_signoff_aim with its fitted factors off), on the flow's extraction.
# XTALK_ODB, XTALK_SPEF, XTALK_SDC, XTALK_REPORT
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(XTALK_ODB)
set ::clock_tree_built 1
read_sdc $::env(XTALK_SDC)
read_spef $::env(XTALK_SPEF)
set_propagated_clock [all_clocks]

proc worst_line { label } {
  set line $label
  foreach scene {slow fast} {
    foreach {check min_max} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1] {
        set slack [get_property $path slack]
        if { $worst eq "" || $slack < $worst } { set worst $slack }
      }
      if { $worst eq "" } {
        utl::error FLW 995 "no $check path at $scene"
      }
      append line [format " %s %s %.1f" $scene $check $worst]
    }
  }
  return $line
}

set channel [open $::env(XTALK_REPORT) w]
puts $channel [worst_line "plain:"]
set_signoff_aim
set_signoff_parts -fitted_terms 0 -layout 0
puts $channel [worst_line "coupling:"]
close $channel
report_checks -path_delay max -scenes slow -group_path_count 3 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -format end -digits 1
