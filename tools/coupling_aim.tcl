# release 1.5: repairs and reports of the layout tool aim at its coupling model, the one that make check-crosstalk
# times the data with: set_signoff_aim with its coupling terms alone (its fitted terms and layout parts off), and
# none of its own buffering against crosstalk (-noise_cures 0). Kept in the database, so once set before global
# placement it holds for every later step; sourced again after each step's constraints to be sure.
# COUPLING_AIM: 1 to aim at the model, anything else to leave the timing as the flow's
if { [info exists ::env(COUPLING_AIM)] && $::env(COUPLING_AIM) eq "1" } {
  set_signoff_aim
  set_signoff_parts -fitted_terms 0 -layout 0 -noise_cures 0
  utl::info FLW 988 "repairs aim at the coupling model"
}
