Tile drop at each tile column
=============================

A tile's M6 straps take current only where the top's M7 straps cross them, and the four tile columns see those crossings at different phases. The sources of each column are generated from the floorplan (``make tile-ir-sources``, which writes ``signoff/rename_tile_column_N.toml``). Each point is the centre of the overlap of an M7 strap and an M6 strap, partial overlaps at the tile's edge included. On the routed top of the clean run, the generated points equal the M6 to M7 vias over all eight tiles, in the tile's own frame, for both rails.

The sign-off's ``ir`` check was run once for each column on the clean run's routed tile (commit 7b21b56 for the layout, c7e8333 for the sources), with the tile's own workload power in the steady window (4.32 mW). Columns 0, 1 and 3 ran as ``signoff run signoff/rename_tile.toml -D column=N --only ir``, each in its own folder, and column 2 is the tile's whole sign-off run of the clean ``make signoff``.

====== ============== ============ ================== ================== ===============
Column Tile x (um)    Points a net VDD worst drop     VSS worst drop     Worst place
====== ============== ============ ================== ================== ===============
0      0.00           144          2.137 mV, 0.305%   1.820 mV, 0.260%   (19.6, 62.9)
1      71.82          144          1.994 mV, 0.285%   1.618 mV, 0.231%   as column 0
2      143.64         132          2.184 mV, 0.312%   1.809 mV, 0.258%   as column 0
3      215.46         144          2.181 mV, 0.312%   1.847 mV, 0.264%   as column 0
====== ============== ============ ================== ================== ===============

The worst VDD drop is in column 2, whose M7 straps cross the tile 11 times where the others cross it 12 times, so column 2 stays the default of the tile's sign-off configuration. The worst VSS drop is in column 3, 0.04 mV above column 2. Every column uses at most 52% of the tile's share of 0.6%. The worst cells are the same in every column: the port buffers ``input26`` for VDD and ``input49`` for VSS, at the tile's spine edge near (19.5, 62.8).

Summed over the levels
----------------------

The static drop is linear in the current, so at 1.25 times the workload power each level's drop is 1.25 times its drop at the workload power. With the worst column of each rail and the top's drop of the clean run (top VDD 7.86 mV at an ingress register at (160.0, 114.2), VSS 6.73 mV at a clock buffer at (139.1, 89.6)):

==== ============= ============= ============= =====================
Rail Tile (worst)  Top           Sum at 1x     Sum at 1.25x (limit 3%)
==== ============= ============= ============= =====================
VDD  0.312% col 2  1.123%        1.435%        1.793%
VSS  0.264% col 3  0.961%        1.225%        1.531%
==== ============= ============= ============= =====================

``make check-ir`` sums the tile's whole sign-off run (column 2) with the top's. For VSS that leaves out 0.006 points of column 3, which does not change the worst rail.

Release 1.3
-----------

The tile of release 1.3 holds spare cells and was rebuilt, so the four columns were run again on the release build of commit 63f77a7, whose tile equals that of the release commit file for file (``make tile-ir-columns``, at the tile's own workload power of 4.35 mW):

====== ================== ==================
Column VDD worst drop     VSS worst drop
====== ================== ==================
0      2.36 mV, 0.338%    1.98 mV, 0.283%
1      2.22 mV, 0.318%    1.78 mV, 0.255%
2      2.41 mV, 0.344%    1.97 mV, 0.281%
3      2.41 mV, 0.344%    2.01 mV, 0.287%
====== ================== ==================

As in release 1.0, column 2 gives the worst VDD drop and column 3 the worst VSS drop, 0.005 points above column 2. The worst cells are the port buffers ``input109`` (VDD) and ``input60`` (VSS) at the tile's spine edge near (19.9, 62.5) in every column. Summed with the top's drop at 1.25 times the workload power, column 3's VSS adds 0.007 points to ``make check-ir``'s figure, which does not change the worst rail.
