# the clock nets' couplings read late at twice and early at none, the data under the aim, as the crosstalk check
# times them; the aim stays set, as the flow keeps it in the database
if { ![info exists ::env(COUPLED_HOLD_MARGIN)] || $::env(COUPLED_HOLD_MARGIN) eq "" } {
  return
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set folder [file join $::env(RESULTS_DIR) coupled_hold]
file mkdir $folder

extract_parasitics -pairs -coupling_threshold 0 -ext_model_file $::env(RCX_RULES)
write_spef [file join $folder all.spef]
set clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    lappend clock_nets [$net getName]
  }
}
write_spef -nets [get_nets $clock_nets] [file join $folder clock.spef]
read_spef -keep_capacitive_coupling [file join $folder all.spef]
read_spef -keep_capacitive_coupling -max -coupling_reduction_factor 2 [file join $folder clock.spef]
read_spef -keep_capacitive_coupling -min -coupling_reduction_factor 0 [file join $folder clock.spef]
set_signoff_aim
set_signoff_parts -fitted_terms 0 -layout 0 -noise_cures 0

set skipped {}
if { [info exists ::env(COUPLED_HOLD_SKIP_FROM)] && [string trim $::env(COUPLED_HOLD_SKIP_FROM)] ne "" } {
  set skipped [get_ports $::env(COUPLED_HOLD_SKIP_FROM)]
  set_false_path -hold -from $skipped
  utl::info FLW 930 "coupled hold stage: paths from [llength $skipped] input ports ($::env(COUPLED_HOLD_SKIP_FROM)) left unpadded"
}

with_output_to_variable text { report_worst_slack -min -digits 1 }
utl::info FLW 983 "coupled hold before the stage, both corners: [lindex $text end] ps"

set freed {}
if { [info exists ::env(COUPLED_HOLD_CELLS)] && $::env(COUPLED_HOLD_CELLS) ne "" } {
  foreach pattern $::env(COUPLED_HOLD_CELLS) {
    foreach cell [get_lib_cells -quiet */$pattern] { lappend freed $cell }
  }
  unset_dont_use $freed
}
set before [llength [$block getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(COUPLED_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental
if { [llength $freed] > 0 } {
  set_dont_use $freed
}
utl::info FLW 982 "coupled hold stage: [expr { [llength [$block getInsts]] - $before }] cells added"

with_output_to_variable text { report_worst_slack -min -digits 1 }
utl::info FLW 981 "coupled hold after the stage, before the new wires are routed, both corners: [lindex $text end] ps"
if { [llength $skipped] } {
  unset_path_exceptions -hold -from $skipped
}
detailed_route -output_drc [file join $::env(REPORTS_DIR) coupled_hold_drc.rpt]
