Release 1.3: spare cells
========================

Release 1.3 adds clusters of spare cells to the tile and the top for later metal-only ECOs, with the 1.2 function, RTL and testbench, outlines, pins and clock entry. The clusters, their grids and the way the flow treats them are derived in the implementation plan (section Spare cells). This record gives the development builds, what they showed and the fixes that followed. The release run's figures are in the release record (section Release 1.3).

Every build below ran at 8 threads in one development build folder, each from the stage that its change touched, the tile first and the top on the tile's new views. The release run of the third build's commit on a fresh clone gave the same tile and top, file for file.

First build
-----------

The first build (the scripts of commit 39e441e without ``flow/post_detail_place.tcl``: spares created by ``flow/spare_cells.tcl`` after the first global placement and legalized with the rest) went through the clock tree and routing at both levels with the spare flops unmarked, as review row S1 asks. The tree builder took the spare flops onto the ungated clock: the tile's clock net had 1,049 sinks (1,025 registers and 24 spares) and the top's 6,333 (6,285 and 48). After routing, the flow's count by name found 264 of 264 spares in the tile and 528 of 528 in the top, with every spare flop clocked and tied.

The spare-cell report (``make spare-report``) then failed on the routed tile::

   FAIL spare report: rename_tile: 4 of 1025 registers are farther than 25 um from every cluster (worst 25.61 um)

Cluster ``r0c03`` had stood at (54.8, 10.9) um after legalization and at (62.1, 1.8) um after routing, with all 22 of its cells. The positions of that cluster at each stage's database showed the move at the clock tree step, and a plain legalization of the placed database moved nothing. The repair after the tree places cells again to shorten wires, and the spares, whose only nets are the tie net and the clock, were free to go. The marks against repair keep a cell's size and connections, not its place.

Fix: after legalization the spares are fixed in place (``flow/post_detail_place.tcl``, which then runs the placement report as before). The second build left every cluster where legalization put it: ``r0c03`` at (54.8, 10.9) um in the placed and the routed tile.

Tile power
----------

The second build (commit 39e441e) left the spares in place. The whole sign-off of its tile passed every check but ``record``, whose power figure read 4.4044 mW against 4.3168 mW for release 1.2, over the release target of 4.38 mW. The sign-off's power by instance, summed by class against the 1.2 tile:

=============== ========== ========== ==========================
Class           1.2 (mW)   second     third, leaf hookup
=============== ========== ========== ==========================
clock tree      0.3991     0.4302     0.4029
spare cells     0          0.0261     0.0261
logic           1.6100     1.6316     1.6447
port buffers    0.4521     0.4632     0.4513
repair buffers  1.0427     1.0386     1.0133
flops and gates 0.8129     0.8146     0.8130
total           4.3168     4.4044     4.3514
=============== ========== ========== ==========================

The spare flops' clock pins drew 26 uW, as the plan expected, but the tree builder, which had them as sinks at twelve fixed spots, built ten more leaf buffers (111 against 101) for 31 uW more. The rest (logic and port buffers, 33 uW) moved with the placement, which the clusters change.

Fix: the spare flops are taken off the clock before the tree is built (``flow/pre_cts.tcl``) and each is joined after it to the ungated leaf net with a pin nearest to the flop (``flow/spare_leaf.tcl``, run first in the repair after the tree). A leaf is ungated when the path from ``clk`` to it holds only buffers and inverters. The third build (commit 0c99bf2, the release) has 1,025 sinks in the tile's tree and 101 buffers as in 1.2, each of the 24 spare flops joined the nearest of 28 ungated leaves, at most 26.3 um from one of its pins, and a power-only sign-off read 4.3514 mW.

Clock of the top's spare flops
------------------------------

The release candidate of commit 0c99bf2 passed both sign-offs, the floorplan check and ``make checks``, but the top's sign-off gave a clock skew figure of 148.6 ps against 24.1 ps in release 1.2. The sign-off's clock arrivals at SS showed the cause: the earliest sinks of ``clk`` were spare flops at 0.165 ns, against 0.29 to 0.31 ns for the top's registers. Eleven of the 48 spare flops had joined leaf nets that clock a tile, whose clock pins the tree builder balances about 150 ps early for the tile's own insertion delay. The leaf search counted the tile as a register. A spare flop on such a leaf would have put a later ECO's register 150 ps ahead of its neighbours, and the flow's spare check, which only asked for a clock net, passed.

Fix: a leaf must clock at least one of the level's own registers, a macro not counting (``flow/spare_leaf.tcl``), and the spare check after routing and after the ECO step now stops on a spare flop whose leaf clocks none (``flow/spare_check.tcl``). Run on the candidate's routed top, the new check stops with 11 such flops (``FLW-0809`` for each, then ``FLW-0810``). The tile, which holds no macro, is unchanged file for file. In the rebuilt top (commit 63f77a7) the 48 spare flops joined the nearest of 76 leaves that clock the top's registers, at most 48.9 um from one of their pins at the spine's west end, where few registers of ``clk`` stand. On the flow's extraction of the routed top the spare flops' clock arrivals lie between 318 and 354 ps, against 315 to 351 ps for the top's own registers of ``clk``, and the spare check passed after routing and after the ECO step. The top's repair after the tree changed with its clock loads, and the rebuilt top holds 7,311 repair buffers (the candidate 7,871) and 32,750 placed cells without the spares.

Flat setup slack
----------------

The release run (commit 63f77a7) passed both sign-offs and every own check, but flat timing gave +18.14 ps of setup against the release's target of +20 ps, and the top's own sign-off +20.78 ps, both on one path::

   func_slow   max  18.14  dec_valid -> u_ingress.credits[0]$_SDFF_PP0_

The path starts at the ``dec_valid`` port budget and runs through a chain of full adders, two hold delay cells (``hold13922`` and ``hold14673``, HB1xp67 of regular threshold, 61 ps together at SS) and into ``u_ingress.credits[0]``. Its hold slack at FF is +41.3 ps at sign-off, so the delay cells that hold repair placed are now more than hold needs. The next worst setup endpoint of the top's sign-off is at +33.6 ps. The first candidate, with part of its spare flops on the tiles' clock nets, had read +34.1 ps flat on another path, so the loss came with the spare flops' leaves through the repair after the tree; the chain of cause was not followed further.

One ECO was tried on the release's routed top, in a timing session on the flow's extraction only (not in the flow and not signed off). The two delay cells were swapped to SLVT, which keeps their outline and pins, so no wire changes:

================================= ========== ===================
Figure (flow's extraction)        Release    Both cells SLVT
================================= ========== ===================
setup at SS, ``credits[0]``       +24.0 ps   +46.5 ps
hold at FF, ``credits[0]``        +36.6 ps   +30.4 ps
worst setup of the top            +24.0 ps   +24.4 ps
worst hold of the top             +8.1 ps    +8.1 ps
================================= ========== ===================

The swap takes the path about 22 ps clear of the target. It became a step of the top's ECO stage (``flow/rename/eco.tcl``, commit 644c392): on every setup path below 30 ps at the slow corner, each hold delay cell of regular threshold goes to SLVT where the path's endpoint keeps 20 ps of hold at the fast corner (``TOP_ECO_SETUP_TARGET``, ``TOP_ECO_HOLD_KEEP``). On the development build, which equals the release build of 63f77a7 up to that stage, it moved exactly those two cells::

   hold14673: HB1xp67_ASAP7_75t_R to SLVT, u_ingress.credits[0]$_SDFF_PP0_/D setup 15.9 to 28.1 ps, hold 37.6 ps
   hold13922: HB1xp67_ASAP7_75t_R to SLVT, u_ingress.credits[0]$_SDFF_PP0_/D setup 28.1 to 38.5 ps, hold 34.6 ps
   2 delay cells on setup paths below 30 ps moved to SLVT

The sign-off's ``slack`` check of that top gave +33.6 ps of setup (the next path, ``u_events.map_flags_write[0]`` to ``u_flags_free_list.free_count[8]``) and hold unchanged at +8.3 ps (FF) and +22.0 ps (SS). The release figures with the ECO are those of the release record (section Release 1.3).
