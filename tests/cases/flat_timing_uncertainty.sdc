source constraints/rename_func.sdc

# most of the period taken as setup uncertainty, so that every full-cycle path misses
set_clock_uncertainty -setup 900 [get_clocks clk]
