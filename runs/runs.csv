run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
tile_congestion_before,2026-12-20,9ea76d7,rename_tile,placement,53.6,0,4.5,41,,2224,global route estimate on the committed placement: M3 19 and M5 22 over near the west edge
tile_congestion_padding,2026-12-20,9ea76d7+,rename_tile,global route,18.1,0,,9,,2272,one free site beside each map cell; 7 left after repair
tile_route,2026-12-20,9ea76d7+,rename_tile,detailed route,,,,,0,2272,tree 147 to 160 ps at 12.9 ps skew; shift hold at the fast corner 7.3 ps after the tree
top_route_stock_adjustment,2026-12-20,9ea76d7+,rename,detailed route,,,,6,119,38473,all on dispatch wires at their south-edge pins: M6 jogs into the tiles' obstruction
top_route_m7_free,2026-12-20,9ea76d7+,rename,detailed route,,,,3,2,38473,no M7 adjustment; dsp_dst_class[0] pin beside the clock pin at the southwest corner
top_route_pins_moved,2026-12-20,9ea76d7+,rename,detailed route,,,,2,85,,westmost dispatch column started after the corner pins: jogs at the south pins came back (66 M6 shorts and 19 V6); change reverted and top_route_m7_free kept
signoff_tile,2026-12-20,9ea76d7+,rename_tile,sign-off,40.9,0,11.4,,0,2252,SIGNOFF FAIL: mutants 80% (85 needed); sdc shift-mode port budgets not listed; record has no row; all layout and timing checks pass; IR 0.30% VDD 0.25% VSS
signoff_top_partial,2026-12-20,9ea76d7+,rename,sign-off (--only layout and timing),48.9,0,9.0,3,2,38473,placement grid lvs parasitics electrical slack corners pass; routing power ir clocks sdc macros levels not finished when recorded; drc left out; area includes the eight tiles
top_route_spine_keepout,2026-12-20,9272c74+,rename,detailed route,21.5,0,10.0,6,0,38458,dispatch pins two M7 tracks clear of the corner pins and an M7 keep-out along both spine edges: no router marker; stock tree; flat skew 94.1 ps slow and 53.2 fast; slack and hold after repair at global route
top_clock_slvt,2026-12-20,9272c74+,rename,detailed route,14.5,0,10.0,6,0,38410,tree in SLVT buffers at a 35 ps slew aim: flat insertion 249.5 to 336.3 ps slow and 156.7 to 210.3 fast; flat skew 86.8 ps slow and 53.6 fast; slack and hold after repair at global route
top_clock_eco,2026-12-20,9272c74+,rename,clock ECO,23.6,0,9.5,,0,38410,Vt of five tiles' leaf clock buffers on the routed top: flat skew 78.4 ps slow (257.9 to 336.3) and 49.9 fast (160.4 to 210.3); flat setup +23.6 ps and hold +7.3 ps fast
signoff_tile_pass,2026-12-20,01b0a78,rename_tile,sign-off,40.9,0,11.4,,0,2252,SIGNOFF PASS with --record; IR 0.312% VDD 0.258% VSS; power 4.32 mW in the workload's steady window
signoff_top_eco,2026-12-20,9272c74+,rename,sign-off,32.7,0,9.1,6,0,38410,SIGNOFF FAIL: all layout timing power and deck checks pass (IR 1.12% VDD and 0.95% VSS); scan_out[16] tie net under the port's name failed structure and equiv until the ECO renamed it; rtl (netlist older than the RTL) crossings unread inputs coverage mutants levels and record fail
placement_tile,2026-12-20,344d6be,rename_tile,placement,53.6,0,4.5,41,,2224,after repair; loop inside the tile +78.1 ps map write +84.0 ps ready clear
placement_top,2026-12-20,344d6be,rename,placement,76.5,0,2.0,5,,,after repair; worst loop path +79.0 ps; before repair -116.6 ps on the wakeup bus to the far tile
signoff_top_rebuild,2026-12-20,0d03f84+,rename,sign-off,44.7,0,9.1,7,0,38416,SIGNOFF FAIL on crossings alone (10 unlisted clk to apb_pclk crossings and the err_clear synchronizer entry); rtl equiv structure coverage mutants and levels pass; top laid out again from the 09:14 netlist; ECO kept every leaf buffer SLVT and renamed no net; flat skew 77.0 ps slow and 48.4 fast; IR 1.12% VDD and 0.96% VSS
signoff_top_pass,2026-12-20,95b6110,rename,sign-off,44.7,0,9.1,,0,38416,SIGNOFF PASS with --record after the crossing names were corrected; IR 1.12% VDD 0.96% VSS; power 55.32 mW
clean_signoff_tile,2026-12-20,7b21b56,rename_tile,sign-off,40.9,0,11.4,,0,2252,make signoff from a fresh clone at 8 threads: SIGNOFF PASS with the outline goal; IR 0.312% VDD 0.258% VSS; every figure as the earlier pass
clean_signoff_top,2026-12-20,7b21b56,rename,sign-off,44.7,0,9.1,,0,5893,same run: SIGNOFF PASS with the outline goal; floorplan check and make checks pass; IR 1.123% VDD 0.961% VSS; summed 1.793%; 89.8 minutes in all; cell area without the tiles
tile_ir_columns,2026-12-20,c7e8333,rename_tile,sign-off (--only ir),,,,,,,worst drop by tile column: VDD 0.305 0.285 0.312 0.312% and VSS 0.260 0.231 0.258 0.264% for columns 0 to 3; column 2 stays the default
release_signoff,2026-12-20,e27aaa3,both,sign-off,44.7,0,9.1,,0,,make signoff of the release commit from a fresh clone: both levels SIGNOFF PASS and make checks pass in 87.9 minutes; every figure as the clean run of 7b21b56
release_runs,2026-12-20,9d394f9,both,sign-off (--release),44.7,0,9.1,,0,,signoff run --release on the clean run's databases: both levels SIGNOFF PASS with nothing raised
release_signoff_records,2026-12-20,c8d8d39,both,sign-off,44.7,0,9.1,,0,,third make signoff of the release from a fresh clone: both levels SIGNOFF PASS with the lock check not applicable (no lock beside the clone); floorplan check and make checks pass in 71 minutes; every figure as the README
eco_free_readout,2026-12-20,a9e4f2c,rename_free_readout,sign-off (--record),40.8,0,9.1,,0,5901,release 1.1 ECO on the 1.0 top: SIGNOFF PASS with 147 cells added 36 removed 0 moved 433 nets rerouted; retirement-map readout path +77.8 to +36.7 ps at SS
ci_release_1_1,2026-12-20,d2b9678,both,CI,,,,,,,.ci/run on a fresh clone with an empty HOME: make ci passes in 590 s with the new step bench-rename_free_readout (96 s)
clean_signoff_1_1,2026-12-20,d2b9678,all,sign-off,40.8,0,9.1,,0,5901,make signoff of release 1.1 from a fresh clone: rename_tile rename and rename_free_readout SIGNOFF PASS; floorplan checks eco and checks-free-readout pass in 118 minutes; 1.0 figures unchanged
eco_release_bars,2026-12-20,a9e4f2c,rename_free_readout,sign-off (--release),40.8,0,9.1,,0,5901,signoff run --release of the ECO: SIGNOFF PASS with nothing raised
ci_fold_1_2,2026-12-20,27d84d0,both,CI,,,,,,,.ci/run on a fresh clone with an empty HOME after the 1.1 patches were folded: make ci passes in 793 s beside a top sign-off; the ECO's bench step is gone and function-rename runs test=free
baseline_1_2,2026-12-20,27d84d0,rename,sign-off,51.9,0,7.9,,0,5915,folded 1.1 top built with the 1.0 flow: 17232 repair buffers of 41878 placed cells; top's own power 20.99 mW; SIGNOFF FAIL on levels alone (the tile's report predates the folded RTL); 29 checks pass with record
recovery_e1_noise,2026-12-20,27d84d0+,rename,global route,10.4,,9.5,,,,crosstalk cures off: 8896 repair buffers at global route; slew repair there adds 2 in place of 5263
recovery_e2_hold_cells,2026-12-20,27d84d0+,rename,global route,32.7,,9.2,,,,E1 with the delay cells for hold and a hold margin of 6 ps: 7486 repair buffers; hold buffers 3470 from 4879
recovery_e3_estimate,2026-12-20,27d84d0+,rename,global route,20.2,,1.5,,,,E1 with an M4 to M6 estimate for every net and bus nets kept to M4 to M6: setup at global route starts at -100.9 ps; 8338 buffers; dropped
recovery_e4_power,2026-12-20,27d84d0+,rename,global route,33.1,,9.6,,,,E2 with power recovery to 20 ps of setup: 2594 cells resized; no buffer removed
recovery_e5_layers,2026-12-20,27d84d0+,rename,global route,4.4,,9.8,,,,E2 with the bus nets kept to M4 to M6: routes 3% longer and 28 ps less setup; dropped
recovery_e6_skew,2026-12-20,27d84d0+,rename,global route,22.1,,9.8,,,,E2 with a skew bound of 20 ps: 7368 buffers; port hold down but scan-link and pair hold up and 10 ps less setup; dropped
recovery_e7_candidate,2026-12-20,0804cd7,rename,sign-off,47.4,0,7.2,,,,release settings with hold margin 8 at 8 threads: 7491 repair buffers; top's own power 17.13 mW; electrical fails on scan_out[19] (no port buffer after the scan stitch); sign-off stopped before drc
recovery_e9_candidate,2026-12-20,0b86527,rename,sign-off,41.8,0,5.4,,,,output-port buffers after the scan stitch: 7165 repair buffers; electrical passes; hold +5.4 ps on one scan link that lost 4.2 ps to detailed routing; top's own power 17.43 mW; stopped in drc
recovery_e12_candidate,2026-12-20,1180dc7,rename,sign-off (--record of size placement routing power slack),41.5,0,10.9,,,4917,hold repaired again on the detailed routes to 7 ps: 7788 repair buffers (623 added there); top's own power 17.45 mW; block 51.99 mW; rows of runs/signoff.csv
ci_candidate_1_2,2026-12-20,dc2ed00,both,CI,,,,,,,.ci/run on a fresh clone of the first release 1.2 candidate with an empty HOME: make ci passes in 494 s beside its release run
release_candidate_1_2,2026-12-21,dc2ed00,both,sign-off,41.5,0,10.9,,0,4917,make signoff of a fresh clone: rename_tile and rename SIGNOFF PASS (tile files byte for byte as 1.0) and make checks pass but the floorplan check fails on a 65-pin net of the top's scan enable tree at placement; 70 minutes; tile --release passes
ci_release_1_2,2026-12-21,03beca0,both,CI,,,,,,,.ci/run on a fresh clone of the release 1.2 commit with an empty HOME: make ci passes in 608 s beside the release run
release_signoff_1_2,2026-12-21,03beca0,both,sign-off,47.6,0,11.5,,0,,make signoff THREADS=8 of a fresh clone: rename_tile and rename SIGNOFF PASS; floorplan check and make checks pass (flat +46.90/+11.47 ps; insertion 337.5 ps skew 27.0 ps; SLVT 8.6%; summed drop 1.486%); 7992 repair buffers; top's own power 17.15 mW; 85 minutes
release_runs_1_2,2026-12-21,03beca0,both,sign-off (--release),47.6,0,11.5,,0,,signoff run --release of both levels on the release run's databases: SIGNOFF PASS with nothing raised
views_1_2,2026-12-21,03beca0,both,views,,,,,,,make views in a second clone on a copy of the release build: 16 hand-off files in 19 minutes; the top's final DEF as the release's; make check-views-sdc passes on all four files
spares_first_build,2026-12-21,39e441e-,both,route,,,,,,,spares created after global placement and legalized: both levels through the tree and routing (264 of 264 and 528 of 528 counted after routing); make spare-report failed on the routed tile (4 registers over 25 um) because the repair after the tree placed the spares again and moved cluster r0c03 16 um
spares_fixed_tile,2026-12-21,39e441e,rename_tile,sign-off,50.2,0,11.8,,0,2288,spares fixed in place after legalization; whole sign-off failed only record: power 4.4044 mW against 4.3168 (target 4.38) with ten more leaf buffers for the spare flops as tree sinks
spares_leaf_tile,2026-12-21,0c99bf2,rename_tile,sign-off (power),,,,,,,spare flops off the tree builder's sinks and joined to the nearest ungated leaf after the tree: 101 tree buffers as in 1.2; power-only sign-off 4.3514 mW
ci_release_1_3,2026-12-21,0c99bf2,both,CI,,,,,,,.ci/run on a fresh clone with an empty HOME beside the release run: make ci passes in 657 s (check-cases with the untied spare flop cases)
release_candidate_1_3,2026-12-21,0c99bf2,both,sign-off,32.7,0,11.0,,0,,make signoff THREADS=8 of a fresh clone: both levels SIGNOFF PASS and floorplan check and make checks pass in 83 minutes (tile 4.351 mW; top +32.7/+11.1 ps; flat +34.08/+8.27 ps); not released: 11 of the top's spare flops on the nets to the tiles' clock pins (sign-off clock skew figure 148.6 ps)
views_1_3_candidate,2026-12-21,0c99bf2,both,views,,,,,,,make views of the first candidate on a copy of its build: 18 files with the two spare lists; make check-views-sdc passes; superseded
ci_release_1_3_final,2026-12-21,63f77a7,both,CI,,,,,,,.ci/run on a fresh clone with an empty HOME beside the release run: make ci passes in 701 s
views_1_3,2026-12-21,63f77a7,both,views,,,,,,,make views THREADS=8 in a second clone on a copy of the development build (the release build file for file): 18 hand-off files with rename_tile_spares.csv and rename_spares.csv; make check-views-sdc passes on all four files
release_signoff_1_3,2026-12-21,63f77a7,both,sign-off,18.1,0,8.3,,0,,make signoff THREADS=8 of a fresh clone: rename_tile and rename SIGNOFF PASS; floorplan check and make checks pass in 84 minutes; tile +42.2/+11.0 ps 4.351 mW; top +20.8/+8.3 ps; flat +18.14/+8.33 ps (setup target +20 missed); 7311 repair buffers; top's own power 17.15 mW; spares 264 and 528
tile_ir_columns_1_3,2026-12-21,63f77a7,rename_tile,sign-off (ir),,,,,,,signoff --only ir at each tile column on the release build (make tile-ir-columns)
eco_setup_dev_1_3,2026-12-21,644c392,rename,sign-off (slack; flat),33.6,0,8.3,,,,ECO stage of 644c392 on the development build (the 63f77a7 layout up to the ECO): 2 hold delay cells to SLVT; sign-off slack +33.6/+8.3 ps; flat on the sign-off extraction +28.68/+8.33 ps
release_top_dev_644c392,2026-12-21,644c392,rename,sign-off (--release),33.6,0,8.3,,0,,signoff run --release of the top on the development build of 644c392: every check passed but levels and record (tile report copied from the 63f77a7 build whose tile GDS differs in time stamps; tiles' power then left out); not a verdict
release_signoff_644c392,2026-12-21,644c392,both,sign-off,28.7,0,8.3,,0,,release run: make signoff THREADS=8 of a fresh clone: rename_tile and rename SIGNOFF PASS; floorplan check and make checks pass in 87 minutes; top +33.6/+8.3 ps; flat +28.68/+8.33 ps; block 51.96 mW; --release of the top not run
release_runs_644c392,2026-12-21,644c392,both,sign-off (--release),33.6,0,8.3,,0,,signoff run --release -j 8 of both levels one after the other on the release run's build (out folders rename_tile.release and rename.release): rename_tile SIGNOFF PASS (28 passed) in 22 minutes; rename SIGNOFF PASS (30 passed) in 45 minutes; both reports say release true
views_644c392,2026-12-21,644c392,both,views,,,,,,,make views THREADS=6 in a second clone at 644c392 on a copy of the release build: 18 hand-off files in 16 minutes; tile views and both spare lists equal those of 63f77a7 (GDS apart by time stamps); the top's netlist differs in the two delay cells of the ECO stage; make check-views-sdc passes on all four files
record_644c392,2026-12-21,644c392,both,sign-off (--record of size placement routing power slack),33.6,0,8.3,,,4935,signoff --only size placement routing power slack --record on the release build of both levels (5 minutes): the record rows of runs/signoff.csv become the 1.3 release figures (tile +42.2/+11.0 ps 4.351 mW 2279.6 um2; top +33.6/+8.3 ps 51.96 mW 4934.6 um2); before, the tile's rows were those of 1.0 and the top's those of the 1.2 candidate 1180dc7
dev_build_b320293,2026-12-21,b320293,both,build and ECO,,,,,,,make pnr-all pnr-error-stop eco-synth THREADS=6 from an empty build in 5 minutes: tile DEF netlist LEF Liberty SPEF and the 1.3 top's DEF equal those of a build of 644c392 (GDS apart from time stamps); 3 spares of r1c05 used; 8 nets routed
eco_signoff_dev_b320293,2026-12-21,b320293,rename_error_stop,sign-off (--record),33.6,0,8.3,,0,4935,signoff run --record -j 6 on the development build in 36 minutes: 29 passed; levels failed as that build had no sign-off of the tile; its rows were not kept
release_candidate_b320293,2026-12-21,b320293,all,sign-off (--release),33.6,0,8.3,,0,4935,make signoff THREADS=8 SIGNOFF_ARGS=--release of a fresh clone in 71 minutes: rename_tile and rename SIGNOFF PASS; rename_error_stop 30 passed and record failed (no row of its own in runs/signoff.csv); floorplan check and make checks and make checks-error-stop pass; flat on the ECO +29.30/+8.33 ps
record_b320293,2026-12-21,b320293,rename_error_stop,sign-off (--record),33.6,0,8.3,,0,4935,signoff run --record -j 8 on the candidate's build in 23 minutes: SIGNOFF PASS (30 passed); its 26 rows are the record of rename_error_stop in runs/signoff.csv
drc_eco_region_5f2f861,2026-12-21,5f2f861,rename_error_stop,region DRC,,,,,0,,make drc-eco-region on the development build: one region of 471.5 um2 around every changed shape; kit deck on both cuts: no judged marker new; 4 new V5.M6.AUX.2 counted (358 in the release's cut); fault of a 12 nm M3 square caught
ref_build_644c392,2026-12-21,644c392,both,build and views,,,,,,,make pnr-all then make views THREADS=4 in a clone at 644c392: tile DEF netlist SPEF LEF Liberty and the 1.3 top's DEF and netlist equal the 1.4 builds byte for byte; GDS apart from time stamps
release_signoff_9585ee3,2026-12-21,9585ee3,all,sign-off (--release),33.6,0,8.3,,0,4935,release run: make signoff THREADS=8 SIGNOFF_ARGS=--release of a fresh clone in 85 minutes: rename_tile rename and rename_error_stop SIGNOFF PASS with --release (28 30 31 passed); floorplan check and make checks and make checks-error-stop pass; ECO flat +29.30/+8.33 ps; region DRC no new judged marker
ci_9585ee3,2026-12-21,9585ee3,both,CI,,,,,,,.ci/run on a fresh clone with an empty HOME: make ci passed in 381 s beside the release run
views_dev_b320293,2026-12-21,b320293,both,views,,,,,,,make views THREADS=4 on the development build (equal to the release build): 18 files and 10 of the ECO top in 18 minutes; check-views-sdc passes on all six standalone SDC files; tile views as 644c392's but GDS time stamps and SDC header path and the spare list's two new columns
ci_local_704254b,2026-12-21,704254b,both,CI,,,,,,,make ci THREADS=4 on a fresh clone with an empty HOME: every step passed in 293 s wall (function-rename with test=error_stop the longest)
baseline_1_5,2026-12-21,baa6a4c,both,build,,,,,,,make pnr-all THREADS=8 of the folded sources with the release 1.4 layout scripts in 6.2 minutes: the baseline of release 1.5
baseline_1_5_crosstalk,2026-12-21,704254b,both,check-crosstalk,-328.7,,-111.4,,,,make check-crosstalk on the baseline: coupled setup SS tile -246.5 top -211.4 flat -328.7 ps; hold SS -45.6/-108.9/-111.4 and FF -18.2/-70.5/-76.4 ps; plain setup +35.5/+42.6/+43.2 ps
baseline_1_5_power,2026-12-21,baa6a4c,both,sign-off power,,,,,,,signoff --only power on the baseline: tile 4.351 mW; top's own 17.383 mW
xt_e1_tile,2026-12-21,704254b+,rename_tile,detailed route,-107.1,,-36.5,0,0,2380.5,COUPLING_AIM=1 and clock rules of double width and spacing: coupled setup -246.5 to -107.1 ps; double-width clock wires all written as taper
xt_e2_tile,2026-12-21,704254b+,rename_tile,detailed route,-77.9,,-27.1,0,0,2377.8,E1 with double spacing alone on clocks: coupled setup -77.9 ps hold -27.1 SS -12.1 FF; clock coupled share 76%
xt_e2_top,2026-12-21,704254b+,rename,detailed route,,,,0,199,,E2 at the top with the loop bits' rule: GRT setup +1.96 ps under the model; detailed routing did not converge (98 to 199 violations on dispatch pins under the aim); stopped
xt_e3_tile,2026-12-21,704254b+,rename_tile,detailed route,-82.9,,-42.2,0,0,2368.8,E2 with TILE_CTS_CLUSTER=20 TILE_CTS_MAX_SLEW=30: all worse; left out
xt_e4_top,2026-12-21,704254b+,rename,detailed route,-88.5,,-58.5,0,0,5337.0,E2 top with the aim off for detailed routing: routed clean; coupled setup top -88.5 flat -66.8 ps; hold SS -58.5 FF -36.1; power tile 4.758 mW top's own 19.18 mW
xt_e5_tile,2026-12-21,704254b+,rename_tile,detailed route,-86.7,,-2.8,0,0,2597.3,E2 with COUPLING_CLOCK_DERATE=1.25 0.75 in the repairs: coupled hold +4.9 FF -2.8 SS; 3268 hold buffers; tile power 5.358 mW (+23%); left off
xt_e6_both,2026-12-21,704254b+,both,detailed route,-81.2,,-40.9,0,0,5322.5,repairs under the model without any spacing rule: coupled setup tile -77.7 top -81.2 flat -77.0; hold SS -40.9/-31.4/-43.4 FF -8.3/-38.8/-33.8; tile power 4.792 mW; pins and outline as 1.3; spares 264 and 528
xt_e7_tile,2026-12-21,704254b+,rename_tile,detailed route,,,,0,0,2377.8,E2 with TILE_RECOVER_POWER=100 on global routes: every recovery move taken back; no gain
xt_e8_both,2026-12-21,704254b+,both,detailed route,-70.2,,-48.3,0,0,5327.6,E6 with SETUP_SLACK_MARGIN=40 and TOP_RECOVER_SETUP_MARGIN=40 (6 threads; the main line's settings): coupled setup tile -76.2 top -70.2 flat -48.9; hold FF -10.9/-42.1/-46.8 SS -36.2/-48.3/-42.9; power tile 4.816 mW top's own 18.703 mW; 11998 repair buffers in the top (baseline 7996); spares 264 and 528 reach 17.63 and 24.23 um; pins as 1.3
xt_e8_signoff,2026-12-21,1a89cde,both,sign-off,94.5,0,13.6,,0,5327.6,signoff run of rename_tile and rename on run E8: every check passes but record (figures moved from the 1.4 rows) and the top's levels (follows the tile); setup +77.8/+94.5 ps hold FF +12.5/+13.6 ps; clock slew TT 48.2/42.6 ps; block 57.23 mW
xt_e8_checks,2026-12-21,1a89cde,both,make checks,94.84,,12.55,,,,make checks on run E8: every own check passes but check-crosstalk; flat +94.84/+12.55 ps; insertion 334.9 ps skew 26.4 ps; SLVT 14.3%; IR 1.764% summed; 27 chains 14536 flops shift
eqcheck_top_1_5,2026-12-21,a72c95b,rename,equivalence,,,,,,,make eqcheck-rename on the folded top: no answer (exit 2) in four jobs; the sign-off's equiv and rtl proofs of run E8's top stand in (6340 registers 828 outputs 3672 tile inputs)
ci_local_1a89cde,2026-12-21,1a89cde,both,CI,,,,,,,make ci THREADS=4 on a fresh clone with an empty HOME: every step passed in 254 s wall (4 min 14 s overall)
xt_e9_both,2026-12-21,474f020+,both,detailed route,-95.8,,-23.2,0,0,5727.4,E8 with hold repaired on the routes under coupling (COUPLED_HOLD_MARGIN=5) at both levels: tile hold FF +0.0 SS -13.9 (462 cells; 4.868 mW); top hold FF -29.7 SS -23.2 but 6219 cells and setup -95.8 (flat -98.5); the stage stays in the tile only
xt_e10_both,2026-12-21,3845eb2,both,detailed route,-64.1,,-40.3,0,0,5304.0,the main line's settings: make pnr-all THREADS=8 in 5.3 minutes; coupled setup tile -77.4 top -64.1 flat -47.8; hold FF +0.0/-34.8/-37.9 SS -13.9/-40.3/-36.7 (shift at the top -57.0/-64.5); 12093 repair buffers; spares reach 17.63 and 23.84 um; pins as 1.3
xt_e10_signoff,2026-12-21,8a49ca0,both,sign-off (--record),91.5,0,11.4,,0,5304.0,signoff run --record of both levels on run E10: SIGNOFF PASS rename_tile (26 passed) and rename (28 passed); setup +77.9/+91.5 ps hold FF +14.1/+11.4 ps; clock slew TT 48.5/26.2 ps; tile 4.868 mW; top's own 18.59 mW; rows copied into runs/signoff.csv
xt_e10_checks,2026-12-21,8a49ca0,both,make checks,92.77,,11.39,,,,make checks on run E10: every own check passes but check-crosstalk; flat +92.77/+11.39 ps; insertion 330.0 ps skew 30.3 ps; SLVT 17.5%; IR 1.648% summed; 27 chains 14536 flops shift
check_faults_8a49ca0,2026-12-21,8a49ca0,both,make check-faults,,,,,,,make check-faults on the baseline build: all 21 faults caught in 71 s (check-crosstalk-fault among them)
ci_168f0d7,2026-12-21,168f0d7,both,CI,,,,,,,.ci/run on a fresh clone with an empty HOME: make ci exit 0 after 239 s
tile_rebuild_49fdb7c,2026-12-21,49fdb7c,rename_tile,build,,,,,,,make pnr-tile-final THREADS=8 after the power recovery left: 6_final.def netlist and SPEF byte for byte those of run E10
xt_e11_both,2026-12-21,142c3b6+,both,detailed route,-111.3,,-42.1,0,0,,scan chains reordered after the tree with leaves in their flops' mean-place order (first form of the script; both levels): links between leaves top 3777 to 1320 and tile 317 to 94 but top scan wiring 9.7 to 20.8 mm; tile plain setup +10.1 and coupled -111.3 on the readout path; top coupled setup -73.0 hold FF -35.0 SS -42.1; 9112 repair buffers
xt_e12_both,2026-12-21,142c3b6+,both,detailed route,-94.0,,-46.0,0,0,,scan chains reordered by a 32-flop window with a 10 um leaf penalty (both levels): links between leaves top 1957 tile 144; top scan wiring 11.8 mm; tile plain setup -7.3 on the readout path (coupled -94.0); tile hold under coupling +0.0/+0.7; top coupled setup -65.9 hold FF -33.6 SS -46.0; 10135 repair buffers; the tile keeps its stitched chains
xt_e13_top,2026-12-21,640d71c,rename,detailed route,-46.9,,-53.0,0,0,,the main line from 640d71c: scan chains reordered at the top only (make pnr-all THREADS=8; tile byte for byte E10): links between leaves 3905 to 2054; coupled setup top -46.9 flat -25.4; hold FF -40.2/-35.8 SS -53.0/-42.0 (shift top -53.3/-61.2); register-start hold misses top 98 at FF none at SS; 9992 repair buffers (scan links 1241); make check-scan passes (27 chains 14536 flops)
xt_e14_top,2026-12-21,069b7ef+,rename,detailed route,-39.7,,-49.6,0,0,,E13 with the top's coupled hold stage at 5 ps and the core clock's input ports left unpadded (COUPLED_HOLD_SKIP_FROM): 4439 delay cells; coupled hold FF -36.0 SS -49.6 setup -39.7; 14431 repair buffers; left off
check_faults_10b458f,2026-12-21,10b458f,both,make check-faults,,,,,,,make check-faults on run E13 (the main line): all 21 faults caught in 88 s
check_scan_e13,2026-12-21,640d71c,both,make check-scan,,,,,,,make check-scan on run E13 after the top's chains were reordered by leaf: 27 chains of 61 to 628 flops (14536) shift as traced
release15_candidate_640d71c,2026-12-21,640d71c,both,make signoff (--record),92.6,0,10.4,,0,5198.9,make signoff THREADS=8 SIGNOFF_ARGS=--record on a fresh clone with an empty HOME in 36 min: SIGNOFF PASS rename_tile (27) and rename (29); floorplan passes; make checks fails on check-crosstalk alone; flat +91.54/+10.41 ps; insertion 330.1 skew 29.2 ps; IR 1.611%; top's own 18.64 mW; databases byte for byte run E13
release15_27df9a6,2026-12-21,27df9a6,both,make signoff (--release),92.6,0,10.4,,0,5198.9,release 1.5: make signoff THREADS=8 SIGNOFF_ARGS=--release on a fresh clone with an empty HOME in 38 min: SIGNOFF PASS rename_tile (28) and rename (30) with --release; floorplan passes; make checks fails on check-crosstalk alone; databases byte for byte those of the candidate and run E13
views15_640d71c,2026-12-21,640d71c,both,make views,,,,,,,make views THREADS=4 on the candidate's build: 18 files of both levels in 9.5 min; make check-views-sdc passes on the four standalone constraints
ci_27df9a6,2026-12-21,27df9a6,both,CI,,,,,,,.ci/run on a fresh clone with an empty HOME: make ci exit 0 after 393 s
xt_e15_tile,2026-12-21,7028613+,rename_tile,detailed route,-91.5,,-21.5,0,0,,tile without its setup margin (SETUP_SLACK_MARGIN=0): power 4.829 mW (main line 4.868); coupled setup -91.5 (main -77.4) plain +25.9; coupled hold FF +3.0 SS -21.5; the margin is not what costs the power; kept at 40
ci_7028613,2026-12-21,7028613,both,CI,,,,,,,.ci/run on a fresh clone with an empty HOME and PATH /usr/local/bin:/usr/bin:/bin after patch and rsync left its package list: make ci exit 0 after 282 s
xt_e16_top,2026-12-21,ba3d2e3,both,crosstalk check,-37.8,,-13.7,,,,the 1.5 layout (E13) timed with the port budgets held at the reference's arrival without coupling; netlist sessions: setup tile +5.7 top -23.7 flat -28.2 hold FF +11.5/-6.7/-8.7 SS +27.9/+3.5/+3.3; database sessions (kept): tile +1.9 top -37.8 (166) hold top FF -13.7 (444) SS -10.0 (9)
xt_e16_ends,2026-12-21,4ee9380,rename,coupled ends,,,-13.709,,,,the repairs' timing against the check on E13 at 0 ps: 942 against 110 hold ends at FF before the reference held and the database and extraction aligned; then 444 and 444 at FF and 9 and 9 at SS with worst slacks equal
xt_e17_top,2026-12-21,ba3d2e3+,rename,repairs under coupling,-37.0,,-11.4,,0,,the tool's setup repair (sizes) at SS and hold repair at each corner on the routed top: the setup repair changed no cell; with ends under 60 ps of SS setup left out and no resizing hold at FF -11.4 (261 ends); not kept
xt_e18_top,2026-12-21,ba3d2e3+,rename,repairs under coupling,-20.4,,-13.7,,0,,at SS only: larger cells on the three slowest stages of each setup path below 5 ps (218) and the tool's hold repair; flat setup +16.0; hold at FF unchanged
xt_e19_top,2026-12-21,4917aa8,rename,repairs under coupling,-20.9,,-8.3,,0,,E18 then a delay cell per hold end at FF within the SS setup room (651) and those on failing SS setup paths taken out (166): hold FF -8.3 (29) SS -10.7 (1) shift FF -1.2; flat setup +18.9 hold FF -4.0; the top's own power 18.883 mW
xt_e19_signoff,2026-12-21,4917aa8,rename,sign-off,93.1,,10.4,,0,,signoff run of the top on E19 in a worktree: every check passes but levels (no tile run in that folder) and record (new figures); setup +93.1 hold +10.4 ps; the top's own power 18.883 mW
xt_e20_top,2026-12-21,4917aa8+,rename,repairs under coupling,-20.9,,-9.5,,0,,E19 with the launching registers among the cells made larger: no gain on the worst path and more hold ends left; not kept
xt_e21_top,2026-12-21,4917aa8+,rename,repairs under coupling,-20.8,,-8.7,,0,,the smallest larger cell that meets the margin: the top's own power 18.747 mW
xt_e22_top,2026-12-21,4917aa8+,rename,repairs under coupling,-20.8,,-7.3,,0,,margins 2 ps (setup) and 1 ps (hold): 18.727 mW
xt_e23_top,2026-12-21,4917aa8+,rename,repairs under coupling,-20.8,,-7.3,,0,,margins 0 and 0 ps: hold SS +5.5 FF -7.3 (23) shift FF -0.2; flat setup +2.5 hold FF -2.3; 18.722 mW
xt_e24_top,2026-12-22,4917aa8+,rename,repairs under coupling,-20.8,,-7.3,,0,,E23 with the tool's power recovery under coupling at SS ahead of the unpadding: no cell changed; not kept
xt_e25_top,2026-12-22,4917aa8+,rename,repairs under coupling,-20.9,,-8.3,,0,,the whole top rebuilt with the flow's power recovery down to 25 ps of setup (40): 18.721 mW; not kept
xt_e26_top,2026-12-22,2af825a,rename,repairs under coupling,-21.5,,-7.8,,0,,E23 with at most 200 delay cells at FF worst first: 18.696 mW; hold FF -7.8 (230) SS +5.3 shift FF -3.5 (42); flat setup +3.0 hold FF -3.4 (27); 10268 repair buffers; the main line
