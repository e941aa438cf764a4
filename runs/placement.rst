Placement of both levels
========================

Both levels were taken from the trial netlists (runs/trial_synthesis.rst) through floorplan, power grid, scan swap, global placement, chain stitching, detailed placement and a repair pass, with 8 threads. Timing is at the slow corner with ideal clocks, 5% derates and 30 ps setup uncertainty, scan flops and clock gates in place. Hold is at the fast corner.

========= ============================ ========== ======== ==========
Level     Stage                        Setup WNS  TNS      Hold WNS
========= ============================ ========== ======== ==========
tile      detailed placement           +34.0 ps   0        -11.9 ps
tile      after repair                 +53.6 ps   0        +4.5 ps
top       detailed placement           -116.6 ps  -1102 ps -21.3 ps
top       after repair                 +76.5 ps   0        +2.0 ps
========= ============================ ========== ======== ==========

Worst paths
-----------

Before repair the top's worst path ran from the east-end wakeup register ``u_events.wk_flags_tag_q[13]`` to ``u_tile_0/wk_flags_tag[13]`` on the far west tile. The wire across the spine cost 466 ps in repeaters, and the tile's view needs 642 ps inside, so the path arrived at 555.6 ps against 439.0 ps required. That is about 1.9 ps a micron, against the 0.8 ps a micron that the tile's input budget assumed. Repair buffered the wire and closed it.

The map-update loop (review finding R11) was the next worst. Before repair its worst path ran from ``u_ingress.u_slot_register.q[52]`` through the allocation select to ``u_tile_0/bc_flags_tag[42]``, at -51.2 ps (668.1 ps to the tile pin and 464.1 ps inside the tile). After repair the worst loop path had +79.0 ps. Inside the tile, with the broadcast arriving at its 450 ps budget, the map write had +78.1 ps, the ready clear +84.0 ps and the bypass into RN +73.1 ps. The delayed ready clear of the first plan is therefore not needed.

Both levels thus placed within the 5% of the period (55 ps) that the trial netlist allows, with positive slack after repair. SLVT took 4.4% of the tile's cells and 6.3% of the top's. Global routing of the placed tile estimated 41 overflowed tracks near its west edge, which runs/tile_congestion.rst follows up.
