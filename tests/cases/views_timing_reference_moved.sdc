# the hand-off constraints of the tile in functional mode at SS, with the core budgets counting from
# u_map.g_entry[59].stored_tag[0]$_SDFF_PP1_/CLK, about 3 ps later than the register nearest the mean

# core clock
create_clock -name clk -period 1111 [get_ports clk]

# uncertainty and derates
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan held off
# functional mode: scan_en is low, so every scan multiplexer and clock gate test pin passes functional values only
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# clocks propagate on the built tree
set_propagated_clock [get_clocks {clk}]

# budgets count from the reference's late arrival for setup and its early arrival for hold
# clk at u_map.g_entry[59].stored_tag[0]$_SDFF_PP1_/CLK
set core_early 130.0764
set core_late 160.2153

# budgets against the top, at the slow corner
# a spine register launches about 100 ps after its clock, and a repeated wire costs about 0.8 ps/um
# with the tile's pins on its spine edge, a register beside the tile is about 40 um away, the spine centre
# up to 160 um and either end of the spine up to 260 um, and each figure below adds the 5% derate and 50 ps
# of clock skew between spine and tile registers, and the tile keeps the rest of the 1111 ps period

# own lane's operands from the IN register beside the tile
# 100 ps launch, 35 ps of wire and 20 ps of buffer give 213 ps: 250 ps, 831 ps left for the map read
set operand_in [get_ports {op_* lane_id*}]
set_input_delay -clock clk -max [expr {250 + $core_late}] $operand_in
set_input_delay -clock clk -min [expr {0 + $core_early}] $operand_in

# allocation broadcast from the tag select at the spine centre
# the map update loop: 100 ps launch, 120 ps for the head-window select and 150 ps to reach the farthest
# of eight tiles give 439 ps: 450 ps, so the map write and ready clear keep 631 ps
set_input_delay -clock clk -max [expr {450 + $core_late}] [get_ports bc_*]
set_input_delay -clock clk -min [expr {0 + $core_early}] [get_ports bc_*]

# wakeups, restore beats and the reset pipeline from the east end, map readout index from the west end
# 100 ps launch, 210 ps of wire and 20 ps of buffer give 397 ps: 400 ps, 681 ps left
set far_in [get_ports {wk_* rs_* rst ro_index*}]
set_input_delay -clock clk -max [expr {400 + $core_late}] $far_in
set_input_delay -clock clk -min [expr {0 + $core_early}] $far_in

# operands to the OUT register beside the tile
# 35 ps of wire, 20 ps of buffer and 30 ps of setup give 139 ps: 150 ps, 931 ps left after RN
set_output_delay -clock clk -max [expr {150 - $core_late}] [get_ports opd_*]
set_output_delay -clock clk -min [expr {0 - $core_early}] [get_ports opd_*]

# map readout data to the west end
# 210 ps of wire, 20 ps of buffer and 30 ps of setup give 323 ps: 350 ps
set_output_delay -clock clk -max [expr {350 - $core_late}] [get_ports ro_data*]
set_output_delay -clock clk -min [expr {0 - $core_early}] [get_ports ro_data*]

# scan data straight from and to the top's west pins
# the top's 445 ps and 555 ps port budgets plus 230 ps of wire and buffer give 737 ps and 847 ps: 750 ps and 850 ps
set_input_delay -clock clk -max [expr {750 + $core_late}] [get_ports scan_in*]
set_input_delay -clock clk -min [expr {0 + $core_early}] [get_ports scan_in*]
set_output_delay -clock clk -max [expr {850 - $core_late}] [get_ports scan_out*]
set_output_delay -clock clk -min [expr {0 - $core_early}] [get_ports scan_out*]
