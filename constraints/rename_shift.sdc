source /opt/signoff/sdc.tcl

# core clock, at the scan shift rate
create_clock -name clk -period 10000 [get_ports clk]

# apb clock
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

# uncertainty and derates
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan shift on
# shift mode: scan_en is high, so every flop loads from its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# decode, north edge
set decode_in [get_ports -filter "direction == input" dec_*]
set_input_delay {*}$core -max 4000 $decode_in
set_input_delay {*}$core -min 0 $decode_in
set_output_delay {*}$core -max 4000 [get_ports dec_ready]
set_output_delay {*}$core -min 0 [get_ports dec_ready]

# dispatch, south edge
set dispatch_out [get_ports -filter "direction == output" dsp_*]
set_output_delay {*}$core -max 4000 $dispatch_out
set_output_delay {*}$core -min 0 $dispatch_out
set_input_delay {*}$core -max 4000 [get_ports dsp_credit]
set_input_delay {*}$core -min 0 [get_ports dsp_credit]

# wakeup, retire and flush, east edge
set_input_delay {*}$core -max 4000 [get_ports {wk_* rt_* fl_*}]
set_input_delay {*}$core -min 0 [get_ports {wk_* rt_* fl_*}]

# apb, west edge
set apb_in [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# scan, west edge
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 26} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[26]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[26]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[26]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[26]}]

# core reset, driven by the tester against the shift clock
set_input_delay {*}$core -max 4000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
# removal at the reset synchronizer's own set pins is checked against the edge before, because a release that either
# flop takes one edge early finds the second flop's data still set at that edge, so the synchronizer's output and the
# whole release move by one cycle
set_multicycle_path -hold 1 -from [get_ports rst_n] -to [get_pins {u_reset.u_reset_sync.stages[0]$_DFF_PN1_/SETN u_reset.u_reset_sync.stages[1]$_DFF_PN1_/SETN}]

# crossings between clk and apb_pclk
# the two chains and domains stay asynchronous in shift; each crossing keeps the functional bound of one core period
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# the same bound from the core side
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# the clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# the clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
