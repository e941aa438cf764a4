run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
tile_congestion_before,2026-12-20,9ea76d7,rename_tile,placement,53.6,0,4.5,41,,2224,global route estimate on the committed placement: M3 19 and M5 22 over near the west edge
tile_congestion_padding,2026-12-20,9ea76d7+,rename_tile,global route,18.1,0,,9,,2272,one free site beside each map cell; 7 left after repair
tile_route,2026-12-20,9ea76d7+,rename_tile,detailed route,,,,,0,2272,tree 147 to 160 ps at 12.9 ps skew; shift hold at the fast corner 7.3 ps after the tree
top_route_stock_adjustment,2026-12-20,9ea76d7+,rename,detailed route,,,,6,119,38473,all on dispatch wires at their south-edge pins: M6 jogs into the tiles' obstruction
top_route_m7_free,2026-12-20,9ea76d7+,rename,detailed route,,,,3,2,38473,no M7 adjustment; dsp_dst_class[0] pin beside the clock pin at the southwest corner
top_route_pins_moved,2026-12-20,9ea76d7+,rename,detailed route,,,,2,85,,westmost dispatch column started after the corner pins: jogs at the south pins came back (66 M6 shorts and 19 V6); change reverted and top_route_m7_free kept
signoff_tile,2026-12-20,9ea76d7+,rename_tile,sign-off,40.9,0,11.4,,0,2252,SIGNOFF FAIL: mutants 80% (85 needed); sdc shift-mode port budgets not listed; record has no row; all layout and timing checks pass; IR 0.30% VDD 0.25% VSS
signoff_top_partial,2026-12-20,9ea76d7+,rename,sign-off (--only layout and timing),48.9,0,9.0,3,2,38473,placement grid lvs parasitics electrical slack corners pass; routing power ir clocks sdc macros levels not finished when recorded; drc left out; area includes the eight tiles
