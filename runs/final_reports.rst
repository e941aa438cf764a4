Final timing and drop reports
=============================

These lines are taken from the reports of the clean ``make signoff`` of commit 7b21b56 (run record Clean sign-off of both levels): the sign-off runs of ``rename_tile`` and ``rename`` and the project's flat timing of both levels. Slacks are in ns as the sign-off command prints them. The slow corner is SS with maximum RC and the fast corner FF with minimum RC, each timed in a session of its own, with a 5% derate, 30 ps of setup and 10 ps of hold uncertainty.

Worst paths, tile
-----------------

::

   setup/func/SS          0.040902  wk_tag[50] to u_lane.rn_ready[2]$_DFF_P_/D
   output_setup/func/SS   0.05236   ro_index[5] to ro_data[1]
   hold/func/SS           0.029629  bc_dst_tag[7] to u_lane.rn_tag[15]$_DFF_P_/D
   setup/func/FF          0.24533   scan_in[1] to u_lane.rn_flags_tag[5]$_DFF_P_/SI
   hold/func/FF           0.011377  rs_flags_tag[2] to u_map.g_entry[64].stored_tag[2]$_SDFF_PP0_/D
   output_hold/func/FF    0.035917  ro_index[6] to ro_data[4]
   setup/shift/SS         5.4971    scan_in[1] to u_lane.rn_flags_tag[5]$_DFF_P_/SI
   hold/shift/SS          0.029629  bc_dst_tag[7] to u_lane.rn_tag[15]$_DFF_P_/D
   setup/shift/FF         5.5843    scan_in[1] to u_lane.rn_flags_tag[5]$_DFF_P_/SI
   hold/shift/FF          0.011377  rs_flags_tag[2] to u_map.g_entry[64].stored_tag[2]$_SDFF_PP0_/D

Worst paths, top
----------------

The top is timed with the tiles' Liberty views, so paths inside a tile are not in these lines.

::

   setup/func/SS          0.044739  dec_valid to u_ingress.err_credit$_SDFF_PP0_/D
   output_setup/func/SS   0.084569  u_reset.stages[1]$_DFF_P_/QN to dsp_src_tag[185]
   hold/func/SS           0.028165  u_ingress.in_int_count[2]$_SDFF_PP0_/QN to u_int_free_list.g_bank[3].g_row[18].stored_tag[4]$_SDFF_PP1_/SI
   setup/func/FF          0.29881   rt_valid[1] to u_events.vec_retire_count[2]$_SDFF_PP0_/D
   hold/func/FF           0.009124  u_ingress.g_lane[6].u_lane_register.q[21]$_DFF_P_/QN to u_ingress.g_lane[2].u_lane_register.q[51]$_DFF_P_/SI
   removal/func/FF        0.010113  apb_presetn to u_apb.u_reset_sync.stages[1]$_DFF_PN1_/SETN
   setup/shift/SS         0.7242    u_events.err_retire$_SDFF_PP0_/QN to u_apb.u_err_retire_sync.stages[0]$_DFF_P_/D
   hold/shift/SS          0.028165  u_ingress.in_int_count[2]$_SDFF_PP0_/QN to u_int_free_list.g_bank[3].g_row[18].stored_tag[4]$_SDFF_PP1_/SI
   setup/shift/FF         0.91505   u_reset.stages[2]$_DFF_P_/QN to u_apb.u_core_reset_sync.stages[0]$_DFF_P_/D
   hold/shift/FF          0.009124  u_ingress.g_lane[6].u_lane_register.q[21]$_DFF_P_/QN to u_ingress.g_lane[2].u_lane_register.q[51]$_DFF_P_/SI

Worst paths, flat
-----------------

Both levels' netlists and the sign-off's own extraction of each, every tile by its own parasitics (``make check-flat-timing``), slacks in ps:

::

   func_slow   max  42.90  dec_valid -> u_ingress.err_credit$_SDFF_PP0_
   func_slow   min  28.14  u_ingress.in_int_count[2]$_SDFF_PP0_ -> u_int_free_list.g_bank[3].g_row[18].stored_tag[4]$_SDFF_PP1_
   func_fast   max 248.75  u_egress.out_valid$_SDFF_PP0_ -> dsp_src_tag[185]
   func_fast   min   9.14  u_ingress.g_lane[6].u_lane_register.q[21]$_DFF_P_ -> u_ingress.g_lane[2].u_lane_register.q[51]$_DFF_P_
   shift_slow  max 724.25  u_events.err_retire$_SDFF_PP0_ -> u_apb.u_err_retire_sync.stages[0]$_DFF_P_
   shift_slow  min  28.14  u_ingress.in_int_count[2]$_SDFF_PP0_ -> u_int_free_list.g_bank[3].g_row[18].stored_tag[4]$_SDFF_PP1_
   shift_fast  max 915.37  u_reset.stages[2]$_DFF_P_ -> u_apb.u_core_reset_sync.stages[0]$_DFF_P_
   shift_fast  min   9.14  u_ingress.g_lane[6].u_lane_register.q[21]$_DFF_P_ -> u_ingress.g_lane[2].u_lane_register.q[51]$_DFF_P_

Every flat session timed 14,477 registers with none unclocked, and the worst flat paths are the top's own.

Port budgets
------------

The top's budgets are those of the specification (the integration notes, section Timing budgets). The tile's are derived in its constraints from the top's timing. In both levels the sign-off found every budget no easier than its configuration, in both modes at three corners (``input_delay/func holds at 3 corners`` and likewise for outputs and shift mode).

============================ =========== ============
Tile ports                   Input delay Output delay
============================ =========== ============
``op_*``, ``lane_id*``       250 ps
``bc_*``                     450 ps
``wk_*``, ``rs_*``, ``rst``  400 ps
``ro_index*``                400 ps
``opd_*``                                150 ps
``ro_data*``                             350 ps
``scan_in*`` (func)          750 ps
``scan_out*`` (func)                     850 ps
``scan_*`` (shift)           4.3 ns      4.3 ns
============================ =========== ============

Clock tree
----------

::

   flat, clk to every register of both levels (late arrivals):
     func_slow  insertion 297.62 to 328.21 ps  skew 30.59 ps
     func_fast  insertion 186.95 to 208.81 ps  skew 21.85 ps
   tile   clock_latency 0.1408 ns (SS)  clock_skew 0.0156 ns  port_skew/func/SS/clk 0.0080687 ns (at most 0.05555)
   top    clock_latency 0.2853 ns (SS)  clock_skew 0.0249 ns  port_skew/func/SS/clk 0.012944 ns (at most 0.05555)
   top    port_skew/func/SS/apb_pclk 0.0014821 ns (at most 0.5)

Slew, capacitance and fanout
----------------------------

::

   tile  slew/func/TT (clock)  33.253 ps (at most 60), u_lane.rn_tag[21]$_DFF_P_/CLK
   tile  slew/func/SS          0 pins over; worst u_lane._2753_/A3 0.1837 ns (at most 0.32)
   tile  capacitance/func/FF   0 pins over; worst remap2239/Y 2.56 fF (at most 23.04)
   top   slew/func/TT (clock)  24.645 ps (at most 60), u_ingress.g_lane[5].u_lane_register.q[22]$_DFF_P_/CLK
   top   slew/func/SS          0 pins over; worst wire27642/A 0.1184 ns (at most 0.32)
   top   capacitance/func/FF   0 pins over; worst u_ingress._0460_/Y 4.556 fF (at most 23.04)

Neither Liberty nor the constraints limit fanout, and the sign-off says so in a note. A one-off query of the routed databases gave a largest fanout of 56 loads in the tile and 51 at the top, both on nets driven by repair buffers.

Static drop
-----------

At the workload's power in its steady window (tile 4.32 mW, top 55.32 mW with the tiles):

::

   tile drop/VDD  0.312 % (at most 0.6), 2.18 mV at input26 (19.602, 62.91)         column 2
   tile drop/VSS  0.25843 % (at most 0.6), 1.81 mV at input49 (19.467, 62.64)       column 2
   tile drop/VSS  0.26386 % (at most 0.6), 1.85 mV at input49 (19.467, 62.64)       column 3, the worst VSS
   top  drop/VDD  1.1227 % (at most 1.8), 7.86 mV at u_ingress.g_lane[2].u_lane_register.q[8]$_DFF_P_ (159.975, 114.21)
   top  drop/VSS  0.96086 % (at most 1.8), 6.73 mV at clkbuf_2_0__f_clk (139.05, 89.64)
   PASS IR drop: 1.793% on the worst rail, tile and top summed at 1.25 times the peak-workload power (limit 3%)

The maps of each rail are in doc/images (``ir_rename_tile_VDD.png`` and the like, drawn by ``make ir-maps``) and the drop of every tile column in the run record Tile drop at each tile column.
