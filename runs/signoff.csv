name,figure,value
rename,bench_envelope_all_flags_ops_per_cycle,3.2
rename,bench_envelope_all_flags_short_ops_per_cycle,5.633
rename,bench_envelope_flags3_ops_per_cycle,8
rename,bench_envelope_flags4_ops_per_cycle,6
rename,bench_envelope_integer_late_ops_per_cycle,7.267
rename,bench_envelope_integer_ops_per_cycle,8
rename,bench_envelope_vector_ops_per_cycle,8
rename,bench_max_latency_cycles,4
rename,bench_ops_per_cycle,8
rename,bench_steady_end_ns,2365.3
rename,bench_steady_start_ns,143.3
rename,bench_wakeup_tags_per_cycle,11
rename,cell_area_um2,5219.99
rename,core_area_um2,14020.4
rename,die_area_um2,49900.6
rename,excepted_endpoints,118
rename,exceptions,13
rename,hold_slack_ns,0.010435
rename,max_delays_ns,1.111
rename,multicycles,1
rename,period_ns,1.111
rename,power_mw,57.6385
rename,setup_slack_ns,0.092767
rename,synth_cells,22957
rename,throughput_gops,7.20072
rename,timed_endpoints,35134
rename,wire_length_um,495250
rename_free_readout,bench_envelope_all_flags_ops_per_cycle,3.2
rename_free_readout,bench_envelope_all_flags_short_ops_per_cycle,5.633
rename_free_readout,bench_envelope_flags3_ops_per_cycle,8
rename_free_readout,bench_envelope_flags4_ops_per_cycle,6
rename_free_readout,bench_envelope_integer_late_ops_per_cycle,7.267
rename_free_readout,bench_envelope_integer_ops_per_cycle,8
rename_free_readout,bench_envelope_vector_ops_per_cycle,8
rename_free_readout,bench_max_latency_cycles,4
rename_free_readout,bench_ops_per_cycle,8
rename_free_readout,bench_steady_end_ns,2365.3
rename_free_readout,bench_steady_start_ns,143.3
rename_free_readout,bench_wakeup_tags_per_cycle,11
rename_free_readout,cell_area_um2,5901.09
rename_free_readout,core_area_um2,14020.4
rename_free_readout,die_area_um2,49900.6
rename_free_readout,excepted_endpoints,116
rename_free_readout,exceptions,12
rename_free_readout,hold_slack_ns,0.009127
rename_free_readout,max_delays_ns,1.111
rename_free_readout,period_ns,1.111
rename_free_readout,power_mw,55.3392
rename_free_readout,setup_slack_ns,0.040824
rename_free_readout,synth_cells,23058
rename_free_readout,throughput_gops,7.20072
rename_free_readout,timed_endpoints,35134
rename_free_readout,wire_length_um,505786
rename_tile,bench_envelope_all_flags_ops_per_cycle,3.2
rename_tile,bench_envelope_all_flags_short_ops_per_cycle,5.633
rename_tile,bench_envelope_flags3_ops_per_cycle,8
rename_tile,bench_envelope_flags4_ops_per_cycle,6
rename_tile,bench_envelope_integer_late_ops_per_cycle,7.267
rename_tile,bench_envelope_integer_ops_per_cycle,8
rename_tile,bench_envelope_vector_ops_per_cycle,8
rename_tile,bench_max_latency_cycles,4
rename_tile,bench_ops_per_cycle,8
rename_tile,bench_steady_end_ns,2365.3
rename_tile,bench_steady_start_ns,143.3
rename_tile,bench_wakeup_tags_per_cycle,11
rename_tile,cell_area_um2,2441.71
rename_tile,core_area_um2,3923.77
rename_tile,die_area_um2,4060.24
rename_tile,excepted_endpoints,0
rename_tile,exceptions,2
rename_tile,hold_slack_ns,0.014116
rename_tile,period_ns,1.111
rename_tile,power_mw,4.86779
rename_tile,setup_slack_ns,0.077859
rename_tile,synth_cells,16603
rename_tile,timed_endpoints,4340
rename_tile,wire_length_um,159298
