# hold repair on the extracted detailed routes of the top, with the delay cells freed as in flow/rename/repair.tcl;
# the layout tool routes and extracts again after each round and takes back a round that makes things worse
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set freed {}
if { [info exists ::env(TOP_HOLD_CELLS)] && $::env(TOP_HOLD_CELLS) ne "" } {
  foreach pattern $::env(TOP_HOLD_CELLS) {
    foreach cell [get_lib_cells -quiet */$pattern] { lappend freed $cell }
  }
  unset_dont_use $freed
}
repair_routed_timing -rounds 2 -hold_margin $::env(TOP_ROUTED_HOLD_MARGIN) -skip_design -skip_layers \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
if { [llength $freed] > 0 } {
  set_dont_use $freed
}
