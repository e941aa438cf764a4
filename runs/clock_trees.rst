Clock trees of the tile and the top
===================================

Both trees were built with LVT buffers (BUFx4, BUFx8 and BUFx12f), clusters of at most 30 sinks within 30 um, and a
slew aim of 50 ps at the slow corner. Timing was repaired after the tree against port budgets that count from
the built tree's mean arrival, at both corners, with a hold margin of 10 ps.

Tile
----

The tile's 1,025 registers hang on 101 buffers: the root, leaf buffers and, for the map, the entry clock gates,
so a register is three or four cells from the pin. The tree builder reported 146.9 to 159.8 ps of latency, 12.9 ps
of skew and 49.9 ps of slew at the worst register. With derates, the slow corner reads 122.6 to 168.0 ps and the
fast corner 70.5 to 95.2 ps. The routed tile's views carry this latency (110 to 171 ps at the slow corner, by
input slew), and the top balanced the tile's clock pins against it.

Top
---

The top's tree covers 6,289 sinks of ``clk`` (the spine's registers, clock gates and eight tile clock pins) with
763 buffers, 4 to 9 levels deep, fed from the southwest pin. Hold repair after the tree added 2,617 buffers. The
tree builder reported 215.5 to 374.0 ps with 158.4 ps of skew counted to clock gates, and 91.3 ps between
registers by the timer, derates included.

Flat timing of the routed levels (the project's own script, both netlists with the router's parasitics, tiles
by instance path, the functional constraints):

=================================== ================= ================= ====================
Figure                              slow              fast              limit
=================================== ================= ================= ====================
insertion delay, registers          282.2 to 382.9 ps 168.9 to 227.4 ps 600 ps
spread, derates in, no CRPR         100.7 ps          58.5 ps           100 ps (skew)
spread, derates taken out           about 68 ps       about 53 ps       100 ps (skew)
setup slack                         +37.3 ps                            0
hold slack                          +23.3 ps          +9.1 ps           0
=================================== ================= ================= ====================

Shift-mode hold at the fast corner, checked on the placed trees before routing with the shift constraints: the
tile +7.3 ps and the top +9.3 ps, both on scan inputs. No shift path fails.

The slow-corner spread of 100.7 ps counts the 5% derates on both ends of a 330 ps tree and no common-path credit,
so it is the report's bound and not the skew that a path sees. Without the derates the spread is about 68 ps.
The flat run used the router's single extraction, not sign-off's corner parasitics.
