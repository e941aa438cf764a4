# repairs and reports aim at the coupling model that the crosstalk check times the data with, its coupling terms
# alone and none of its own buffering against crosstalk
# the aim is kept in the database and holds for every later step, but is set again after each step's constraints
if { [info exists ::env(COUPLING_AIM)] && $::env(COUPLING_AIM) eq "1" } {
  set_signoff_aim
  set_signoff_parts -fitted_terms 0 -layout 0 -noise_cures 0
  utl::info FLW 988 "repairs aim at the coupling model"
}
