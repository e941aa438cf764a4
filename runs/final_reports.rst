Final timing and drop reports
=============================

These lines are taken from the reports of the clean ``make signoff`` of commit 644c392, the release run of release 1.3 (runs/release.rst, section Release 1.3): the sign-off runs of ``rename_tile`` and ``rename`` and the project's flat timing of both levels. Slacks are in ns as the sign-off command prints them. The slow corner is SS with maximum RC and the fast corner FF with minimum RC, each timed in a session of its own, with a 5% derate, 30 ps of setup and 10 ps of hold uncertainty.

Worst paths, tile
-----------------

::

   setup/func/SS          0.042177  wk_tag[26] to u_lane.rn_ready[2]$_DFF_P_/D
   output_setup/func/SS   0.058219  ro_index[5] to ro_data[3]
   hold/func/SS           0.034867  rs_flags_tag[2] to u_map.g_entry[64].stored_tag[2]$_SDFF_PP0_/D
   setup/func/FF          0.25078   scan_in[0] to u_map.g_entry[34].stored_tag[7]$_SDFF_PP0_/SI
   hold/func/FF           0.010965  u_ready.ready_vec[30]$_SDFF_PP1_/QN to u_ready.ready_flags[2]$_SDFF_PP1_/SI
   output_hold/func/FF    0.027164  ro_index[0] to ro_data[5]
   setup/shift/SS         5.5062    scan_in[0] to u_map.g_entry[34].stored_tag[7]$_SDFF_PP0_/SI
   hold/shift/SS          0.034867  rs_flags_tag[2] to u_map.g_entry[64].stored_tag[2]$_SDFF_PP0_/D
   setup/shift/FF         5.5898    scan_in[0] to u_map.g_entry[34].stored_tag[7]$_SDFF_PP0_/SI
   hold/shift/FF          0.010965  u_ready.ready_vec[30]$_SDFF_PP1_/QN to u_ready.ready_flags[2]$_SDFF_PP1_/SI

Worst paths, top
----------------

The top is timed with the tiles' Liberty views, so paths inside a tile are not in these lines.

::

   setup/func/SS          0.033621  u_events.map_flags_write[0]$_SDFF_PP0_/QN to u_flags_free_list.free_count[8]$_SDFF_PP0_/D
   output_setup/func/SS   0.10937   u_reset.stages[0]$_DFF_P_/QN to dsp_pred_cond[10]
   hold/func/SS           0.021991  u_events.dst_class_q[2]$_DFF_P_/QN to u_int_free_list.g_bank[5].g_row[8].stored_tag[7]$_SDFF_PP0_/SI
   setup/func/FF          0.29793   rt_dst_class[0] to u_events.vec_retire_count[1]$_SDFF_PP0_/D
   hold/func/FF           0.008327  u_events.map_flags_write[2]$_SDFF_PP0_/QN to u_events.map_flags_write[0]$_SDFF_PP0_/SI
   removal/func/FF        0.011309  apb_presetn to u_apb.u_reset_sync.stages[1]$_DFF_PN1_/SETN
   output_hold/func/FF    0.051667  u_apb.prdata_q[14]$_DFF_P_/QN to apb_prdata[14]
   setup/shift/SS         0.74442   u_reset.stages[2]$_DFF_P_/QN to u_apb.u_core_reset_sync.stages[0]$_DFF_P_/D
   hold/shift/SS          0.021991  u_events.dst_class_q[2]$_DFF_P_/QN to u_int_free_list.g_bank[5].g_row[8].stored_tag[7]$_SDFF_PP0_/SI
   setup/shift/FF         0.91835   u_reset.stages[2]$_DFF_P_/QN to u_apb.u_core_reset_sync.stages[0]$_DFF_P_/D
   hold/shift/FF          0.008327  u_events.map_flags_write[2]$_SDFF_PP0_/QN to u_events.map_flags_write[0]$_SDFF_PP0_/SI

Worst paths, flat
-----------------

Both levels' netlists and the sign-off's own extraction of each, every tile by its own parasitics (``make check-flat-timing``), slacks in ps:

::

   func_slow   max  28.68  dec_valid -> u_ingress.err_credit$_SDFF_PP0_
   func_slow   min  22.04  u_events.dst_class_q[2]$_DFF_P_ -> u_int_free_list.g_bank[5].g_row[8].stored_tag[7]$_SDFF_PP0_
   func_fast   max 282.67  u_events.flush_q$_SDFF_PP0_ -> dsp_pred_cond[10]
   func_fast   min   8.33  u_events.map_flags_write[2]$_SDFF_PP0_ -> u_events.map_flags_write[0]$_SDFF_PP0_
   shift_slow  max 744.73  u_reset.stages[2]$_DFF_P_ -> u_apb.u_core_reset_sync.stages[0]$_DFF_P_
   shift_slow  min  22.04  u_events.dst_class_q[2]$_DFF_P_ -> u_int_free_list.g_bank[5].g_row[8].stored_tag[7]$_SDFF_PP0_
   shift_fast  max 918.32  u_reset.stages[2]$_DFF_P_ -> u_apb.u_core_reset_sync.stages[0]$_DFF_P_
   shift_fast  min   8.33  u_events.map_flags_write[2]$_SDFF_PP0_ -> u_events.map_flags_write[0]$_SDFF_PP0_

Every flat session timed the registers of both levels with none unclocked, the 240 tied spare flops left out, and the worst flat paths are the top's own. The worst setup path runs from the ``dec_valid`` port budget to the ingress credit error flag. In the release run of the candidate before, commit 63f77a7, the worst was +18.14 ps, from ``dec_valid`` to ``u_ingress.credits[0]`` through two hold delay cells (HB1xp67, 61 ps at SS), and missed the release 1.3 target of +20 ps; the top's ECO stage of 644c392 moved those two cells to SLVT (run record of the release 1.3 spare cells, section Flat setup slack).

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

   flat, clk to every register of both levels (late arrivals), tied spare flops left out:
     func_slow  insertion to 348.8 ps  skew 38.8 ps
     func_fast  insertion to 223.4 ps  skew 30.2 ps
   tile   clock_latency 0.1409 ns (SS)  clock_skew 0.0190 ns  port_skew/func/SS/clk 0.011548 ns (at most 0.05555)
   top    clock_latency 0.3005 ns (SS)  clock_skew 0.0355 ns  port_skew/func/SS/clk 0.022939 ns (at most 0.05555)
   top    port_skew/func/SS/apb_pclk 0.0007176 ns (at most 0.5)

Slew, capacitance and fanout
----------------------------

::

   tile  slew/func/TT (clock)  45.599 ps (at most 60), spare_r0c00_SDFHx1_0/CLK
   tile  slew/func/SS          0 pins over; worst u_lane._2616_/B 0.1812 ns (at most 0.32)
   tile  capacitance/func/FF   0 pins over; worst remap2105/Y 4.801 fF (at most 23.04)
   top   slew/func/TT (clock)  59.315 ps (at most 60), spare_r0c00_SDFHx1_0/CLK
   top   slew/func/SS          0 pins over; worst u_ingress.g_lane[5].u_lane_register.q[45]$_DFF_P_/D 0.2205 ns (at most 0.32)
   top   capacitance/func/FF   0 pins over; worst input457/Y 9.577 fF (at most 23.04)

The worst clock slew of both levels is at a spare flop's clock pin, at the far end of the wire that joins it to its leaf (26 um in the tile, 49 um at the top's west end); the top's is 0.7 ps inside the limit. Neither Liberty nor the constraints limit fanout, and the sign-off says so in a note.

Static drop
-----------

At the workload's power in its steady window (tile 4.35 mW, top 51.96 mW with the tiles):

::

   tile drop/VDD  0.344 % (at most 0.6), 2.41 mV at input109 (19.953, 62.37)        column 2
   tile drop/VSS  0.28129 % (at most 0.6), 1.97 mV at input60 (19.872, 62.64)       column 2
   top  drop/VDD  0.876 % (at most 1.8), 6.13 mV at u_ingress.g_lane[2].u_lane_register.q[41]$_DFF_P_ (159.381, 113.67)
   top  drop/VSS  0.87571 % (at most 1.8), 6.13 mV at rebuffer7290 (261.792, 70.2)
   PASS IR drop: 1.525% on the worst rail, tile and top summed at 1.25 times the peak-workload power (limit 3%)

The maps of each rail are in doc/images (``ir_rename_tile_VDD.png`` and the like, drawn by ``make ir-maps`` from this run).

Release 1.4: the ECO top
------------------------

These lines come from the sign-off run of ``rename_error_stop`` (``--release``) and the project's own checks on the ECO in the release run of release 1.4, commit 9585ee3 (runs/release.rst, section Release 1.4). The tile is that of release 1.3, file for file, and its lines above stand. Every line of the top that is not listed here reads as in release 1.3 above, to the last digit printed, except where a path of the new term or of the moved error nets now leads.

::

   setup/func/SS          0.033617  u_events.map_flags_write[0]$_SDFF_PP0_/QN to u_flags_free_list.free_count[8]$_SDFF_PP0_/D
   hold/func/SS           0.022     u_events.dst_class_q[2]$_DFF_P_/QN to u_int_free_list.g_bank[5].g_row[8].stored_tag[7]$_SDFF_PP0_/SI
   hold/func/FF           0.008327  u_events.map_flags_write[2]$_SDFF_PP0_/QN to u_events.map_flags_write[0]$_SDFF_PP0_/SI
   setup/shift/SS         0.69996   u_events.err_retire$_SDFF_PP0_/QN to u_apb.u_err_retire_sync.stages[0]$_DFF_P_/D
   setup/shift/FF         0.91835   u_reset.stages[2]$_DFF_P_/QN to u_apb.u_core_reset_sync.stages[0]$_DFF_P_/D
   hold/shift/FF          0.008327  u_events.map_flags_write[2]$_SDFF_PP0_/QN to u_events.map_flags_write[0]$_SDFF_PP0_/SI

The worst setup path in shift mode at SS is new: the ``err_retire`` net now also runs 84 um west to the spare NAND2, and the path from it to the APB's synchronizer lost 45 ps (0.74442 to 0.69996 ns); every path of it keeps more than 500 ps. The sign-off's frozen check against the 1.3 top: 0 cells added, removed, moved or resized; 8 nets rerouted; ports, pins, pin order, outline, clock tree, placement, base layers and M8, M9, V7, V8 unchanged.

::

   flat timing (make checks-error-stop): worst setup slack 29.30 ps and hold slack 8.33 ps in 4 sessions
   clock tree, flat:   insertion 348.8 ps, skew 38.8 ps
   top    clock_latency 0.3005 ns (SS)  clock_skew 0.0355 ns  port_skew/func/SS/clk 0.022937 ns (at most 0.05555)
   top    slew/func/TT (clock)  59.315 ps (at most 60), spare_r0c00_SDFHx1_0/CLK
   top    slew/func/SS          0 pins over; worst u_ingress.g_lane[5].u_lane_register.q[45]$_DFF_P_/D 0.2205 ns (at most 0.32)
   top    capacitance/func/FF   0 pins over; worst input457/Y 9.577 fF (at most 23.04)
   power at the peak workload: 51.963 mW for the block, 34.811 mW of it in the tiles, so the top's own 17.15 mW
   top    drop/VDD  0.876 % (at most 1.8), 6.13 mV at u_ingress.g_lane[2].u_lane_register.q[41]$_DFF_P_ (159.381, 113.67)
   top    drop/VSS  0.87571 % (at most 1.8), 6.13 mV at rebuffer7290 (261.792, 70.2)
   PASS IR drop: 1.525% on the worst rail, tile and top summed at 1.25 times the peak-workload power (limit 3%)

The worst flat setup path is that of 1.3, from ``dec_valid`` to the ingress credit error flag, and its gates' delays are those of 1.3 within 0.1 ps. Its slack is 0.6 ps above 1.3's (28.68 ps) because the port budget of ``dec_valid`` refers to the latest clock arrival at a register, which is a tile's map flop at 324.65 ps in the ECO's session and a vector free-list flop at 325.27 ps in 1.3's. The drop is that of 1.3; the three used spares were already drawn at their leakage.

Release 1.5
-----------

These lines come from the reports of ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` of commit 640d71c on a fresh
clone with an empty build folder, the release 1.5 build (runs/release.rst, section Release 1.5): the sign-off runs of
``rename_tile`` and ``rename`` (each SIGNOFF PASS), the project's flat timing, clock tree and drop checks, and
``make check-crosstalk``. Slacks of the sign-off are in ns, those of the project's checks in ps; corners and
uncertainties as above.

Worst paths, tile
~~~~~~~~~~~~~~~~~

::

   output_setup/func/SS   0.077859  ro_index[5] to ro_data[1]
   setup/func/SS          0.10679   scan_in[0] to u_map.g_entry[2].stored_tag[3]$_SDFF_PP0_/SI
   hold/func/SS           0.047083  u_map.g_entry[3].stored_tag[1]$_SDFF_PP1_/QN to u_map.g_entry[6].stored_tag[5]$_SDFF_PP0_/SI
   output_hold/func/SS    0.093749  ro_index[6] to ro_data[3]
   output_setup/func/FF   0.16516   u_ready.ready_flags[44]$_SDFF_PP1_/QN to scan_out[1]
   setup/func/FF          0.22558   scan_in[0] to u_map.g_entry[2].stored_tag[3]$_SDFF_PP0_/SI
   hold/func/FF           0.014116  u_map.g_entry[3].stored_tag[1]$_SDFF_PP1_/QN to u_map.g_entry[6].stored_tag[5]$_SDFF_PP0_/SI
   output_hold/func/FF    0.047829  u_lane.rn_flags_tag[3]$_DFF_P_/QN to scan_out[0]
   setup/shift/SS         5.4458    scan_in[0] to u_map.g_entry[2].stored_tag[3]$_SDFF_PP0_/SI
   output_setup/shift/SS  5.536     u_lane.rn_flags_tag[3]$_DFF_P_/QN to scan_out[0]
   hold/shift/SS          0.047083  u_map.g_entry[3].stored_tag[1]$_SDFF_PP1_/QN to u_map.g_entry[6].stored_tag[5]$_SDFF_PP0_/SI
   output_hold/shift/SS   0.093749  ro_index[6] to ro_data[3]
   setup/shift/FF         5.5646    scan_in[0] to u_map.g_entry[2].stored_tag[3]$_SDFF_PP0_/SI
   output_setup/shift/FF  5.6042    u_ready.ready_flags[44]$_SDFF_PP1_/QN to scan_out[1]
   hold/shift/FF          0.014116  u_map.g_entry[3].stored_tag[1]$_SDFF_PP1_/QN to u_map.g_entry[6].stored_tag[5]$_SDFF_PP0_/SI
   output_hold/shift/FF   0.047829  u_lane.rn_flags_tag[3]$_DFF_P_/QN to scan_out[0]

Worst paths, top
~~~~~~~~~~~~~~~~

The top is timed with the tiles' Liberty views.

::

   recovery/func/SS       0.78709   rst_n to u_reset.u_reset_sync.stages[1]$_DFF_PN1_/SETN
   setup/func/SS          0.092622  dec_valid to u_ingress.credits[0]$_SDFF_PP0_/D
   output_setup/func/SS   0.17697   u_reset.u_reset_sync.stages[1]$_DFF_PN1_/QN to dsp_src_tag[47]
   removal/func/SS        0.056733  apb_presetn to u_apb.u_reset_sync.stages[0]$_DFF_PN1_/SETN
   hold/func/SS           0.030893  u_events.int_retire_count[3]$_SDFF_PP0_/QN to u_int_free_list.g_bank[2].g_row[0].stored_tag[5]$_SDFF_PP1_/SI
   output_hold/func/SS    0.11821   u_ingress.g_lane[0].u_lane_register.q[28]$_DFF_P_/QN to scan_out[25]
   recovery/func/FF       0.95655   rst_n to u_reset.u_reset_sync.stages[1]$_DFF_PN1_/SETN
   setup/func/FF          0.31281   wk_tag[56] to u_events.wk_tag_q[56]$_DFF_P_/D
   output_setup/func/FF   0.31165   u_events.flush_q$_SDFF_PP0_/QN to dsp_dst_old_tag[5]
   removal/func/FF        0.022393  apb_presetn to u_apb.u_reset_sync.stages[0]$_DFF_PN1_/SETN
   hold/func/FF           0.010435  u_int_free_list.g_bank[3].g_row[1].stored_tag[2]$_SDFF_PP0_/QN to u_int_free_list.g_bank[3].g_row[15].stored_tag[1]$_SDFF_PP1_/SI
   output_hold/func/FF    0.052811  u_apb.prdata_q[13]$_DFF_P_/QN to apb_prdata[13]
   recovery/shift/SS      5.6082    rst_n to u_reset.u_reset_sync.stages[1]$_DFF_PN1_/SETN
   setup/shift/SS         0.73041   u_events.err_retire$_SDFF_PP0_/QN to u_apb.u_err_retire_sync.stages[0]$_DFF_P_/D
   output_setup/shift/SS  5.5633    u_apb.u_reset_sync.stages[1]$_DFF_PN1_/QN to apb_prdata[7]
   removal/shift/SS       0.056733  apb_presetn to u_apb.u_reset_sync.stages[0]$_DFF_PN1_/SETN
   hold/shift/SS          0.030893  u_events.int_retire_count[3]$_SDFF_PP0_/QN to u_int_free_list.g_bank[2].g_row[0].stored_tag[5]$_SDFF_PP1_/SI
   output_hold/shift/SS   0.11821   u_ingress.g_lane[0].u_lane_register.q[28]$_DFF_P_/QN to scan_out[25]
   recovery/shift/FF      5.7978    rst_n to u_reset.u_reset_sync.stages[1]$_DFF_PN1_/SETN
   setup/shift/FF         0.91768   u_events.err_retire$_SDFF_PP0_/QN to u_apb.u_err_retire_sync.stages[0]$_DFF_P_/D
   output_setup/shift/FF  5.7556    u_events.flush_q$_SDFF_PP0_/QN to dsp_dst_old_tag[5]
   removal/shift/FF       0.022393  apb_presetn to u_apb.u_reset_sync.stages[0]$_DFF_PN1_/SETN
   hold/shift/FF          0.010435  u_int_free_list.g_bank[3].g_row[1].stored_tag[2]$_SDFF_PP0_/QN to u_int_free_list.g_bank[3].g_row[15].stored_tag[1]$_SDFF_PP1_/SI
   output_hold/shift/FF   0.052811  u_apb.prdata_q[13]$_DFF_P_/QN to apb_prdata[13]

Flat timing, clock tree and drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-flat-timing``, ``make check-clock-tree`` and ``make check-ir``, in ps and % of VDD:

::

   session      setup WNS  setup TNS  hold WNS  hold TNS  insertion   skew  (ps)
   func_slow        91.54       0.00     30.88      0.00      330.1   29.2
   shift_slow      730.19       0.00     30.88      0.00      330.1   29.2
   func_fast       288.78       0.00     10.41      0.00      215.6   29.1
   shift_fast      917.70       0.00     10.41      0.00      215.6   29.1
   rename_tile: VDD 0.278%, VSS 0.252% at the workload's 4.87 mW
   rename: VDD 1.011%, VSS 0.878% at the workload's 57.6 mW
   VDD: 0.278 + 1.011 = 1.289% at the workload, 1.611% at 1.25 times its power
   VSS: 0.252 + 0.878 = 1.130% at the workload, 1.412% at 1.25 times its power

Clock and electrical figures of the sign-off: worst clock slew at TT 48.467 ps in the tile and 26.731 ps at the top
(at most 60; the target of release 1.5 is 57), clock port skew at SS 8.0 ps in the tile and 12.5 ps at the top (at most
55.6), no pin over its slew (worst 0.2449 ns in the tile and 0.2392 ns at the top, at most 0.32 ns) or capacitance
limit (worst 10.67 and 10.33 fF, at most 23.04 fF), and no port meets logic without a buffer.

Timing under coupling
~~~~~~~~~~~~~~~~~~~~~

``make check-crosstalk`` (review row X2; the data under the layout tool's coupling model, the clock nets' couplings
read late twice and early not at all). It fails, as listed in ``signoff/pending``:

::

   scope  mode   corner check    plain ps  coupled ps          failing
   flat   func   fast   hold        +11.4       -35.8       0 ->   1068 FAIL
   flat   func   slow   setup       +87.6       -25.4       0 ->     39 FAIL
   flat   func   slow   hold        +31.1       -42.0       0 ->    288 FAIL
   flat   shift  fast   hold        +11.4       -48.7       0 ->   1070 FAIL
   flat   shift  slow   setup      +730.9      +561.0       0 ->      0 pass
   flat   shift  slow   hold        +31.1       -49.8       0 ->    290 FAIL
   tile   func   fast   hold        +14.9        +0.0       0 ->      0 pass
   tile   func   slow   setup       +55.1       -77.4       0 ->    241 FAIL
   tile   func   slow   hold        +48.9       -13.9       0 ->     13 FAIL
   tile   shift  fast   hold        +14.9        +0.0       0 ->      0 pass
   tile   shift  slow   setup     +5447.7     +5339.3       0 ->      0 pass
   tile   shift  slow   hold        +48.9       -13.9       0 ->     13 FAIL
   top    func   fast   hold        +11.4       -40.2       0 ->   1140 FAIL
   top    func   slow   setup       +87.5       -46.9       0 ->    113 FAIL
   top    func   slow   hold        +31.1       -53.0       0 ->    529 FAIL
   top    shift  fast   hold        +11.4       -53.3       0 ->   1142 FAIL
   top    shift  slow   setup      +730.9      +548.6       0 ->      0 pass
   top    shift  slow   hold        +31.1       -61.2       0 ->    531 FAIL

The worst setup path at the top under coupling runs from the input port ``wk_flags_tag[17]`` to
``u_events.wk_flags_tag_q[17]``; its budget counts from ``u_int_free_list.g_bank[5].g_row[3].stored_tag[6]``, whose
clock comes at 351.0 ps under coupling against 216.9 ps at the capturing register (runs/crosstalk.rst, section What
limits the port paths).

Release 1.6
-----------

These lines come from the reports of ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` of commit 2cc90cf on a fresh
clone with an empty build folder, the release 1.6 build (release record, section Release 1.6). The tile is byte for
byte that of release 1.5, and its worst paths, clock and electrical figures are those above. Slacks of the sign-off
are in ns, those of the project's checks in ps.

Worst paths, top
~~~~~~~~~~~~~~~~

The top is timed with the tiles' Liberty views.

::

   recovery/func/SS       0.78617   rst_n to u_reset.u_reset_sync.stages[1]$_DFF_PN1_/SETN
   setup/func/SS          0.092767  dec_valid to u_ingress.credits[0]$_SDFF_PP0_/D
   output_setup/func/SS   0.16654   u_reset.u_reset_sync.stages[1]$_DFF_PN1_/QN to dsp_dst_index[23]
   removal/func/SS        0.056733  apb_presetn to u_apb.u_reset_sync.stages[0]$_DFF_PN1_/SETN
   hold/func/SS           0.030902  u_events.int_retire_count[3]$_SDFF_PP0_/QN to u_int_free_list.g_bank[2].g_row[0].stored_tag[5]$_SDFF_PP1_/SI
   output_hold/func/SS    0.11806   u_ingress.g_lane[0].u_lane_register.q[28]$_DFF_P_/QN to scan_out[25]
   recovery/func/FF       0.95613   rst_n to u_reset.u_reset_sync.stages[1]$_DFF_PN1_/SETN
   setup/func/FF          0.30868   rt_valid[0] to u_events.vec_retire_count[2]$_SDFF_PP0_/D
   output_setup/func/FF   0.2992    u_reset.u_reset_sync.stages[1]$_DFF_PN1_/QN to dsp_dst_index[23]
   removal/func/FF        0.022392  apb_presetn to u_apb.u_reset_sync.stages[0]$_DFF_PN1_/SETN
   hold/func/FF           0.010435  u_int_free_list.g_bank[3].g_row[1].stored_tag[2]$_SDFF_PP0_/QN to u_int_free_list.g_bank[3].g_row[15].stored_tag[1]$_SDFF_PP1_/SI
   output_hold/func/FF    0.052812  u_apb.prdata_q[13]$_DFF_P_/QN to apb_prdata[13]
   recovery/shift/SS      5.6074    rst_n to u_reset.u_reset_sync.stages[1]$_DFF_PN1_/SETN
   setup/shift/SS         0.73041   u_events.err_retire$_SDFF_PP0_/QN to u_apb.u_err_retire_sync.stages[0]$_DFF_P_/D
   output_setup/shift/SS  5.5633    u_apb.u_reset_sync.stages[1]$_DFF_PN1_/QN to apb_prdata[7]
   removal/shift/SS       0.056733  apb_presetn to u_apb.u_reset_sync.stages[0]$_DFF_PN1_/SETN
   hold/shift/SS          0.030902  u_events.int_retire_count[3]$_SDFF_PP0_/QN to u_int_free_list.g_bank[2].g_row[0].stored_tag[5]$_SDFF_PP1_/SI
   output_hold/shift/SS   0.11806   u_ingress.g_lane[0].u_lane_register.q[28]$_DFF_P_/QN to scan_out[25]
   recovery/shift/FF      5.7966    rst_n to u_reset.u_reset_sync.stages[1]$_DFF_PN1_/SETN
   setup/shift/FF         0.91768   u_events.err_retire$_SDFF_PP0_/QN to u_apb.u_err_retire_sync.stages[0]$_DFF_P_/D
   output_setup/shift/FF  5.7432    u_reset.u_reset_sync.stages[1]$_DFF_PN1_/QN to dsp_dst_index[23]
   removal/shift/FF       0.022392  apb_presetn to u_apb.u_reset_sync.stages[0]$_DFF_PN1_/SETN
   hold/shift/FF          0.010435  u_int_free_list.g_bank[3].g_row[1].stored_tag[2]$_SDFF_PP0_/QN to u_int_free_list.g_bank[3].g_row[15].stored_tag[1]$_SDFF_PP1_/SI
   output_hold/shift/FF   0.052812  u_apb.prdata_q[13]$_DFF_P_/QN to apb_prdata[13]

Flat timing, clock tree and drop: setup +91.55 ps and hold +30.89 ps (SS) and +10.41 ps (FF), insertion 330.1 ps
and skew 29.2 ps, drop 1.613% on the worst rail summed at 1.25 times the peak-workload power (57.64 mW at the top,
4.868 mW in the tile). Clock and electrical figures of the sign-off: worst clock slew at TT 26.731 ps at the top, no
pin over its slew (worst 0.2392 ns) or capacitance limit (worst 10.33 fF).

Timing under coupling
~~~~~~~~~~~~~~~~~~~~~

``make check-crosstalk`` with the port budgets held at the reference's arrival without coupling (review row C1). It
fails, as listed in ``signoff/pending``:

::

   scope  mode   corner check    plain ps  coupled ps          failing
   flat   func   fast   hold        +11.4        -3.4       0 ->     27 FAIL
   flat   func   slow   setup       +88.1        +3.0       0 ->      0 pass
   flat   func   slow   hold        +31.1        +8.4       0 ->      0 pass
   flat   shift  fast   hold        +11.4        -3.4       0 ->     27 FAIL
   flat   shift  slow   setup      +730.9      +564.9       0 ->      0 pass
   flat   shift  slow   hold        +31.1        +8.4       0 ->      0 pass
   tile   func   fast   hold        +14.9       +11.5       0 ->      0 pass
   tile   func   slow   setup       +55.1        +1.9       0 ->      0 pass
   tile   func   slow   hold        +48.9       +27.9       0 ->      0 pass
   tile   shift  fast   hold        +14.9       +11.5       0 ->      0 pass
   tile   shift  slow   setup     +5447.7     +5416.2       0 ->      0 pass
   tile   shift  slow   hold        +48.9       +27.9       0 ->      0 pass
   top    func   fast   hold        +11.4        -7.8       0 ->    230 FAIL
   top    func   slow   setup       +89.8       -21.5       0 ->      6 FAIL
   top    func   slow   hold        +31.1        +5.3       0 ->      0 pass
   top    shift  fast   hold        +11.4        -3.5       0 ->     42 FAIL
   top    shift  slow   setup      +730.9      +588.3       0 ->      0 pass
   top    shift  slow   hold        +31.1        +8.4       0 ->      0 pass

The worst setup path at the top under coupling runs from ``u_ingress.g_lane[6].u_lane_register.q[34]`` into
``u_tile_6``'s pin ``op_src_index[1]``, whose register's clock-to-output takes 183 ps under the model. Hold at FF
misses on 230 ends, led by the retire class inputs into the retire counters (-7.8 ps) and the wakeup flag tags.
