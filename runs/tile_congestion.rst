Tile congestion at the map column
=================================

The placed tile routed globally with 41 overflowed tracks, all vertical (M3 and M5), in a band 2.3 um tall at
y = 37 to 39 um and x = 0 to 19 um. The global router reported 9.5% of the tile above what detailed routing can
fill, the tightest place at (3.4, 36.5) to (5.7, 38.8) um at 114%.

Diagnosis
---------

Of the 449 nets that cross the overflowed cells, 226 are outputs of map flops, and most of the rest are the map's
write selects and their repair buffers (``rebuffer*``, ``remap*``, eight to nine loads each, spanning 40 um in y).
Scan wiring is not the cause: the chains total 2.0 mm, and only three scan hops cross y = 38 um west of x = 20 um.
The placement puts the map (520 flops, their eight write ports and the read ports, 5,990 cells) in the west half
of the tile, with its write-select logic in a strip along the west edge, and the lane logic in the middle. The
read and write wires of the whole map column therefore cross its mid-height. Counted from net boxes, the vertical
demand across y = 38 um in the west 20 um is about 740 wires, against about 730 tracks on M3 and M5 once the M5
straps (one pair every 5.4 um, one of them on the tile's west boundary) and the router's 25% adjustment are
taken off. Local cell density there is no higher than elsewhere (53 to 66% in every 8 um square), so the fault
is the flux through the column and not a crowded spot.

Fix
---

Each map cell gets one free site on either side in global placement (``set_placement_padding -instances`` on
``u_map.*``, in the tile's hook before global placement). The map's column is then wider, and the same number of
wires crosses its mid-height over more tracks. Utilization after detailed placement stays at 57%.

========================== ============= ==============================
Figure                     Before        After
========================== ============= ==============================
overflow (M3 / M4 / M5)    19 / 0 / 22   7 / 1 / 1 (7 after repair)
share of tile over 100%    9.5%          2.1%
tightest place             114%          108%, at (6.8, 28.5) um
detailed route markers     not routed    0 (7 iterations)
setup at global route      not timed     +18.1 ps
========================== ============= ==============================

The remaining overflow is single tracks in seven scattered cells, which the detailed router cleared.
