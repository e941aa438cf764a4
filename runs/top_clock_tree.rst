Top clock tree: SLVT buffers and the tiles' leaf buffers
========================================================

The top's tree is built by the tree builder from the southwest pin, as before, now with SLVT buffers and a slew
aim of 35 ps. After routing, a clock ECO gives each tile's own leaf buffer the Vt that brings the tile's
registers to the top's mean arrival. Flat timing at the slow corner, derates included, now reads 78.4 ps of skew
against the limit of 100 ps. The feed and balanced tree of the implementation plan (section Clock tree) were tried
and not built.

Cause
-----

Flat timing counts the skew as the latest register arrival with the late derate minus the earliest with the early
derate, with no common-path credit. At the slow corner the earliest register's early arrival is about 0.85 of its
late arrival, so the figure is the spread of the late arrivals plus about 15% of the insertion delay. On the
committed database the top's registers spread from 331.9 to 382.9 ps (late), the tiles' from 342.0 to 370.3 ps,
and the earliest register read 282.2 ps early. The latest registers are the gated lane registers of the ingress,
behind an ICG, a buffer and a leaf buffer. The earliest are ungated control registers.

Tree settings tried
-------------------

Each setting was built on the same placement and judged with placement parasitics. The estimate is the latest
late arrival minus 0.86 of the earliest, with a tile's registers taken as its clock pin plus 141 to 161 ps (slow
corner, flat timing of the routed tile). It read 87.5 ps for the committed tree, whose routed flat figure was
94.1 to 100.7 ps.

========================================================= =============== ============= ==========
Tree                                                      top registers   tile pins     estimate
========================================================= =============== ============= ==========
LVT, 50 ps slew, skew limit 40 ps (committed)             346 to 380 ps   203 to 222 ps 87.5 ps
LVT, skew limit 10 ps                                     400 to 427 ps   253 to 266 ps 88.4 ps
LVT, skew limit 10 ps, built without timing               391 to 419 ps   240 to 250 ps 91.5 ps
committed, then ``repair_clock_tree`` to 10 ps            369 to 400 ps   224 to 243 ps 90.9 ps
feed to the spine's midpoint, gated nets first            408 to 442 ps   282 to 287 ps 96.8 ps
SLVT, 50 ps slew                                          312 to 343 ps   184 to 186 ps 79.5 ps
SLVT, 35 ps slew, BUFx16f root (kept)                     325 to 347 ps   186 to 193 ps 74.3 ps
SLVT, 30 ps slew                                          331 to 348 ps   182 to 192 ps 75.3 ps
========================================================= =============== ============= ==========

A tighter skew limit only raised the insertion delay. The hand-built feed (five BUFx12f from the pin north to the
spine and east to its midpoint) needs the gated nets built first, because a tree built on a listed net leaves the
nets behind its 482 clock gates without buffers (slews up to 1.6 ns were seen). With the gated trees built first and
the tree builder then run on the feed's end, the tiles' pins came within 5 ps of each other, but the top's own
registers still spread over 34 ps and the feed added about 60 ps of insertion delay. The spread is set by the
gated branches, which no trunk changes, so the plan's feed and column tree were not built. The plan's section
Clock tree describes a structure that the layout does not have.

``repair_clock_tree`` on the routed top, judged with extracted parasitics, reached 54.3 ps of its own skew
measure from 60.5 ps, but took hold to -6.6 ps and undid the round.

Tiles' leaf buffers
-------------------

The tree builder balances a tile's clock pin by the insertion delay of the tile's timing view. On the routed top
with the SLVT tree, flat timing put the tiles' registers 4 to 18 ps ahead of the top's median (tile medians 301.5
to 315.1 ps against 319.1 ps), and ``u_tile_1`` held the earliest register. Each tile's clock pin has a leaf buffer
of its own. The ECO (``flow/rename/eco.tcl``, make target ``pnr-top-eco``) reads the routed top with its
extracted parasitics, takes the mean late arrival of the top's registers of ``clk`` (319.5 ps), aims each tile pin
147 ps earlier, which is the median of the tile's registers behind its pin in flat timing, and gives each leaf
buffer the Vt (SLVT, LVT or RVT of the same size) that comes nearest. A change of Vt keeps the cell's outline
and pins, so no wire changes. The final views and the GDS are written again as the flow variant ``eco``.

=========== ===================== ===================== =================
Tile        leaf buffer           Vt                    clock pin (slow)
=========== ===================== ===================== =================
u_tile_0    BUFx8                 SLVT to LVT           168.6 to 174.1 ps
u_tile_1    BUFx12f               SLVT to RVT           159.4 to 170.9 ps
u_tile_2    BUFx8                 SLVT, kept            172.7 ps
u_tile_3    BUFx12f               SLVT, kept            170.3 ps
u_tile_4    BUFx8                 SLVT to LVT           168.6 to 174.1 ps
u_tile_5    BUFx8                 SLVT to LVT           166.0 to 171.3 ps
u_tile_6    BUFx12f               SLVT to LVT           165.1 to 169.5 ps
u_tile_7    BUFx12f               SLVT, kept            170.7 ps
=========== ===================== ===================== =================

Results
-------

Flat timing of the routed levels (both netlists with their router parasitics, the functional constraints):

=============================== ================= ================= ================= =================
Figure                          committed         keep-out, LVT     SLVT tree         after the ECO
=============================== ================= ================= ================= =================
insertion, slow                 282.2 to 382.9 ps 290.6 to 384.7 ps 249.5 to 336.3 ps 257.9 to 336.3 ps
insertion, fast                 168.9 to 227.4 ps 174.7 to 227.9 ps 156.7 to 210.3 ps 160.4 to 210.3 ps
skew, slow (limit 100 ps)       100.7 ps          94.1 ps           86.8 ps           78.4 ps
skew, fast                      58.5 ps           53.2 ps           53.6 ps           49.9 ps
setup slack, slow               +37.3 ps          not run           not run           +23.6 ps
hold slack, slow / fast         +23.3 / +9.1 ps   not run           not run           +20.7 / +7.3 ps
=============================== ================= ================= ================= =================

The flat report after the ECO reads::

     257.9         network latency u_tile_3/u_ready.ready_vec[79]$_SDFF_PP1_/CLK
             336.3 network latency u_ingress.g_lane[2].u_lane_register.q[53]$_DFF_P_/CLK
   ---------------
     257.9   336.3 latency
              78.4 skew

The worst setup path is inside the top (``u_vec_free_list.free_count[7]``, +23.6 ps), and the worst hold at the
fast corner ends at a lane register of ``u_ingress.g_lane[6]`` (+7.3 ps). The top alone, timed through the tiles'
views after the ECO, reads setup +23.6 ps and hold +9.5 ps. The tree holds 904 buffers, of which 899 are SLVT,
against 41,417 cells of the top other than fill and taps. The flat runs used the router's single extraction,
not sign-off's corner parasitics, and covered the functional mode only. Sign-off timed both modes through the
tiles' views.
