Power grid definition
=====================

The block takes VDD and VSS from a 6 x 4 array of package bumps. Fingers on M9 and M8 under the bumps feed M7 straps that cover the whole die. In the spine the M7 straps connect down through M6 and M5 straps to the M1 and M2 rails of the top's cells. Over the tiles they connect only to each tile's M6 straps, which are the tile's supply pins, and the tile spreads the supply through its own M5 straps to its rails. The plan summarizes the grid and sets the drop budget in its section Power grid. This document gives the figures that the layout scripts draw and that the drop analysis assumes.

All sizes are in um. A strap offset gives the centre line of the first strap of a pair, which is VDD at both levels, and the VSS strap follows at one width plus the spacing, as the routed tile shows. Offsets in the tile count from its core origin at (0.54, 0.54). The top's core area equals its die, so the top's offsets and every top position below are die coordinates.

Tile
----

================ ========== ===== ======= ===== ================== ===== ===============================
Layer            Direction  Width Spacing Pitch Offset (position)  First Extent
================ ========== ===== ======= ===== ================== ===== ===============================
M1 and M2 rails  horizontal 0.018         0.27  row edges          VSS   core width, 233 rails
M5 straps        vertical   0.12  0.072   5.4   0.3 (x = 0.84)     VDD   core height, 12 pairs
M6 straps        horizontal 0.288 0.096   5.4   0.513 (y = 1.053)  VDD   core width, 12 pairs
================ ========== ===== ======= ===== ================== ===== ===============================

The tile has 232 rows, so its rails lie at y = 0.54 to 63.18, and the lowest one is VSS. The M5 straps run from y = 0.79 to 62.93. The M6 straps run from x = 0.54 to 63.18 and are the VDD and VSS pins of the tile's abstract. The tile routes signals on M2 to M6 and has nothing above M6.

========= =============================================== ==========================================
Layers    Where                                           Cuts
========= =============================================== ==========================================
M1 to M2  along every rail                                one row of V1 over the rail's length
M2 to M5  every rail under an M5 strap of its net         stacked V2, V3 and V4 (3, 2 and 2 cuts)
M5 to M6  every crossing of M5 and M6 straps of one net   two V5 bars of 0.024 x 0.288
========= =============================================== ==========================================

The tile sets no cut pitch and takes the kit's default arrays, which pass its rule check. The routed tile has 2,796 stacks (233 rails by 12 straps) and 288 M5 to M6 arrays.

Top
---

================ ========== ===== ======= ===== ======================== ===== =========================================
Layer            Direction  Width Spacing Pitch Offset                   First Extent
================ ========== ===== ======= ===== ======================== ===== =========================================
M1 and M2 rails  horizontal 0.018         0.27  row edges                VSS   spine rows, 187 rails
M5 straps        vertical   0.12  0.072   5.4   0.3                      VDD   spine only, 52 pairs
M6 straps        horizontal 0.288 0.096   10.8  64.233 (spine + 0.513)   VDD   spine only, 5 pairs
M7 straps        vertical   0.544 0.096   5.4   2.156                    VDD   whole die, 52 pairs
M8 fingers       horizontal 1.8   1.0     50    5.27, 12.07, 18.87       VDD   whole die width, 3 pairs a bump row
M9 fingers       vertical   1.8   1.0     50    5.49, 12.29, 19.09       VDD   whole die height, 3 pairs a bump column
================ ========== ===== ======= ===== ======================== ===== =========================================

The top has standard-cell rows in the spine only, 186 rows inside the spine's halo of 0.54, so its rails lie at y = 64.26 to 114.48 over the whole width, with VSS at the lowest. The grid generator draws M5 and M6 over the whole core. A script run after it clips them to the spine (y = 63.72 to 115.02) and removes them from the channels, and the floorplan check fails on any M5 or M6 strap left outside the spine. The spine's M6 pairs start at y = 64.233, 75.033, 85.833, 96.633 and 107.433. Their pitch is twice the tile's to leave M6 to the spine's buses.

The M7 straps run from the south to the north edge of the die, with their VDD centre lines at x = 2.156 + 5.4 k for k = 0 to 51. The M8 and M9 fingers repeat at the bump pitch and run to the die's edges, 24 straps on M8 and 36 on M9. Signals route on M2 to M7 at the top, and M8 and M9 carry power only. The platform gives M8 and M9 no resistance, which stops the supply analysis, so the flow sets their resistance before the final report.

========= ========================================================== ================
Layers    Where                                                      Cut pitch (x, y)
========= ========================================================== ================
M1 to M2  along every spine rail                                     default
M2 to M5  every spine rail under an M5 strap of its net              default
M5 to M6  crossings in the spine                                     default
M6 to M7  crossings with the spine's M6 straps and the tiles' M6     0.34, 0.08
M7 to M8  crossings of the M7 straps with the M8 fingers             0.08, 0.08
M8 to M9  crossings of the M8 and M9 fingers under each bump         0.10, 0.10
========= ========================================================== ================

The kit's default arrays for V6, V7 and V8 break the cut spacing rules, so each of these three pairs is given its own cut pitch. The M6 to M7 pitch is the same in the spine and at the tiles.

Bumps
-----

The bumps form a 6 x 4 array at a 50 um pitch, centred on the die. Each pad is 20 um across. The first bump is VDD, centred at (14.59, 14.37), and the nets alternate along rows and columns, so a bump is VDD where the sum of its column and row indices is even.

======== ====== ====== ====== ====== ====== ======
y, x     14.59  64.59  114.59 164.59 214.59 264.59
======== ====== ====== ====== ====== ====== ======
164.37   VSS    VDD    VSS    VDD    VSS    VDD
114.37   VDD    VSS    VDD    VSS    VDD    VSS
64.37    VSS    VDD    VSS    VDD    VSS    VDD
14.37    VDD    VSS    VDD    VSS    VDD    VSS
======== ====== ====== ====== ====== ====== ======

Every bump column has three VDD and VSS pairs of M9 fingers under it, and every bump row three pairs of M8 fingers, whatever the bump's own net. The centre lines lie at these distances from the bump's centre, in x for M9 and in y for M8.

==== ====== ======
Pair VDD    VSS
==== ====== ======
1    -9.1   -6.3
2    -2.3   +0.5
3    +4.5   +7.3
==== ====== ======

A finger is 1.8 wide, with 1.0 to its partner and 2.2 to the next pair. The group covers -10.0 to +8.2 about the bump's centre, so it lies inside the pad with its west (or south) edge on the pad's edge.

The top's drop analysis feeds each bump's current into the three M9 fingers of the bump's net under its pad, at five points along each centre line: the bump's own y and 4 and 8 above and below it. That makes 15 points a bump and 180 a net. For the VDD bump at (14.59, 14.37) the points lie at x = 5.49, 12.29 and 19.09 and y = 6.37 to 22.37, and for the VSS bump at (64.59, 14.37) at x = 58.29, 65.09 and 71.89.

Supply of the tiles
-------------------

The top defines a macro grid on every ``rename_tile`` instance, with a halo of 0 and one connection, M6 to M7. No other layer of the top reaches into a tile, so a tile's M6 straps take current only where an M7 strap of the same net crosses them. The tile's 12 M6 pairs cross 11 or 12 M7 pairs, which gives 132 or 144 via arrays a net.

The tile columns lie 71.82 apart, which is 13.3 M7 pitches, so the M7 straps cross each column at its own phase. In the tile's frame the M7 centre lines lie at the phase below plus 5.4 k. The north row is placed MX, which flips y only, so the phases hold for both rows, and a north tile's VSS M6 strap lies below its VDD strap in die coordinates.

====== ===== ============ ========= ========= ==================
Column Lanes Tile x (die) VDD phase VSS phase Crossings a strap
====== ===== ============ ========= ========= ==================
0      0, 4  0.00         2.156     2.796     12
1      1, 5  71.82        0.536     1.176     12
2      2, 6  143.64       4.316     4.956     11
3      3, 7  215.46       2.696     3.336     12
====== ===== ============ ========= ========= ==================

In column 1 the first VDD strap overlaps only 0.27 of the M6 pins, which begin at x = 0.54, and still gets its vias.

The tile's own drop analysis takes its sources at the crossings of one column, generated from the floorplan for each of the four (``make tile-ir-sources``). A point lies at the centre of each overlap of an M7 strap with an M6 strap, partial overlaps at the tile's edge included, and the generated points equal the M6 to M7 vias of the routed top over all eight tiles. Column 2 gives the largest VDD drop and is the default of the tile's sign-off. Its VDD sources lie at x = 4.316 + 5.4 i and y = 1.053 + 5.4 j, its VSS sources at x = 4.956 + 5.4 i and y = 1.437 + 5.4 j, for i = 0 to 10 and j = 0 to 11, which is 132 points a net in the tile's frame. Every column was analysed (the run record Tile drop at each tile column): the worst drop is 0.312% on VDD in column 2 and 0.264% on VSS in column 3.

Routing tracks
--------------

The track pitches are 0.048 on M4 and 0.064 on M6 and M7, from the platform's track grid. A strap pair takes its two widths, the gap and one track on each side, which is 0.8 (12.5 tracks) for an M6 pair and 1.312 (20.5 tracks) for an M7 pair. Under each M5 strap the via stack at a rail takes two M4 tracks, the one over the rail and its neighbour, which blocks 36% of M4 along the spine. The floorplan lets buses take half of the free tracks and leaves the other half to local wiring and port fields.

The spine carries 709 bus wires along its length on M4 and M6: the map and flag broadcast (192), the wakeup (152) and 365 more for the restore copy, the map readout, the retire frees, the free-list heads and the tiles' scan and reset (the plan, section Spine). Decode wires cross the north row and dispatch wires the south row on M7, over the tile column of their lane, with lanes c and c + 4 together. That puts 198 dispatch and 114 decode wires over each column, and the four one-bit controls cross in the channel between columns 1 and 2. The pins lie at least 1.0 inside each tile's east and west edges and keep a pitch plus a wire width (0.096) clear of the straps. In column 0 the clock and reset pins at the south edge take five more tracks. The column rows count free tracks with that clearance, as the pins are placed.

======================== ===== ========== ============= ========== ===== ============= ==========
Where                    Layer Tracks     Taken by grid Free       Wires Wires/free    Spare at half
======================== ===== ========== ============= ========== ===== ============= ==========
tile, 63.72 wide         M6    996        150 (15.1%)   846        local
spine, 51.30 high        M4    1,069      380 (36%)     689
spine, 51.30 high        M6    801        62 (7.7%)     739
spine, M4 and M6         both  1,870      442           1,428      709   49.6%         5
die width, 279.18        M7    4,362      1,066 (24.4%) 3,296      794   24.1%         854
each column, south edge  M7    964 or 965 237 to 258    706 to 728 198   27.2 to 28.0% 155 to 166
column 0, south edge     M7    964        258 + 5 pins  701        198   28.2%         152
each column, north edge  M7    964 or 965 237 to 258    706 to 728 114   15.7 to 16.1% 239 to 250
======================== ===== ========== ============= ========== ===== ============= ==========

The margin is thinnest in the spine. There the buses take 709 of the 714 tracks their half allows, five to spare, because the spine's height was derived from this count. A wider bus, a denser M6 strap or a lost M4 track puts bus wires into the half kept for local wiring. The global route of the top already showed six tracks of overflow on M6 near the spine's east end, which the detailed router cleared (the run record Top routing with the spine-edge keep-out, section Results). The floorplan script's per-micron figures give six tracks to spare, since they count 4.75 M6 pairs over the spine's height where five are drawn.

On M7 the count leaves a wide margin, 198 wires on 701 free tracks at the worst column. The risk there is pin access at the south edge, where the dispatch pins stand 3.5 tracks apart on average (the run record Top routing at the dispatch pins).

Static drop
-----------

The drop was analysed at the peak workload, the testbench's sustained run in its steady window, at the typical corner, with the sources named above (the top's bumps, and each tile column's crossings). The maps show the worst drop in each bin of 1 um in the tile and 2 um in the top, grey where no cell lies. In the top's analysis each tile draws its own workload current (4.32 mW) at its instance. The figures and maps come from the clean sign-off run of commit 7b21b56 (the run records Clean sign-off of both levels and Tile drop at each tile column) and are drawn by ``make ir-maps``.

====================== ================= ================= =================================================
Level and rail         At workload power At 1.25 x power   Worst place
====================== ================= ================= =================================================
tile VDD, column 2     0.312% (2.18 mV)  0.390%            port buffer ``input26`` at (19.60, 62.91)
tile VSS, column 3     0.264% (1.85 mV)  0.330%            port buffer ``input49`` at (19.47, 62.64)
top VDD                1.123% (7.86 mV)  1.403%            ingress register of lane 2 at (159.98, 114.21)
top VSS                0.961% (6.73 mV)  1.201%            clock buffer ``clkbuf_2_0__f_clk`` at (139.05, 89.64)
both levels, VDD       1.435%            1.793%            limit 3%
both levels, VSS       1.225%            1.531%            limit 3%
====================== ================= ================= =================================================

The drop of a static analysis with ideal sources is linear in the current, so the figures at 1.25 times the power are those at the workload's power scaled by 1.25. The sum adds the worst drop of each level, although the two worst places do not lie over each other.

.. image:: images/ir_rename_tile_VDD.png
   :width: 300
   :alt: static drop of the tile's VDD at column 2

.. image:: images/ir_rename_tile_VSS.png
   :width: 300
   :alt: static drop of the tile's VSS at column 2

.. image:: images/ir_rename_VDD.png
   :width: 400
   :alt: static drop of the top's VDD with the tiles' currents

.. image:: images/ir_rename_VSS.png
   :width: 400
   :alt: static drop of the top's VSS with the tiles' currents

The tile's maps are drawn at column 2, whose VSS drop is 0.04 mV below that of column 3. In the top's maps the tiles appear grey with one bin at their centre, since the top's analysis takes each tile as one load. The top's VDD drop peaks at the spine's north edge at x = 160 um, midway between the VDD bumps at x = 114.59 and 214.59 um of that row, under a VSS bump.
