Release 1.5: timing under coupling
==================================

Release 1.5 times both levels and the flat block under the layout tool's coupling model and works toward closing
setup and hold under it (implementation plan, section Release 1.5: crosstalk closure, on the 1.4 function; review
rows X1 to X7). This record gives the check, the baseline by class, each run that decided something, the directions
that the check applied and what went unchecked. Every run here was made in a build folder of its own from the
working tree of the commit named, with the settings given on make's command line.

The check
---------

``make check-crosstalk`` (``checks/crosstalk.py``, its tool steps in ``tools/crosstalk_extract.tcl`` and
``tools/crosstalk_timing.tcl``) is one of the project's own checks and part of ``make checks``:

#. Each routed level (the tile's ``base/6_final.odb``, the top's ``eco/6_final.odb``) is extracted with the flow's
   rules file and every coupling kept by pairs of nets, down to 0 fF, and written as SPEF with its netlist. The clock
   nets (signal type ``CLOCK``) are also written alone.
#. Twelve timing sessions, one for each scope (the tile with its own constraints, the top with the tiles' Liberty
   views, both levels flat with each tile instance given the tile's parasitics by its path), mode (``func``,
   ``shift``) and corner: setup and hold at SS, hold at FF. Each session times first with coupling capacitance read
   as ground ("plain") and then under coupling ("coupled").
#. Under coupling the data nets take the layout tool's model: its aim at sign-off with the coupling terms alone
   (tools/README.rst, section Timing under coupling). Its late edges come later and its early edges sooner, by each
   net's share of wire and by the nets around it.
#. That model leaves propagated clock nets as they are: on the baseline the launching and capturing clock of every
   path kept their latency to the picosecond. The check therefore reads the clock nets' own couplings twice, on the
   late side at twice their value (every neighbour switching against the edge) and on the early side not at all
   (every neighbour switching with it). A launching clock is then late and a capturing clock early for setup, and
   the reverse for hold, and reconvergence pessimism removal gives back the part of the tree that both share.

It fails below the targets (setup and hold under coupling at least 0 ps in every session), where a level's coupled
capacitance reads zero, where no slack moves between the two timings, where a side of the worst path between
registers moves against the direction above, where the flat session lacks the top's and eight tiles' capacitance, and
where a session or its lines are missing. In flat timing the report names no aggressor for the couplings of the top's nets, since the tiles' nets are read in by their paths; the check counts those couplings too. Until it did, every flat session failed the sum (on the baseline 236,373 against 264,749 fF), which this record's first runs show; their timing was not touched by it. ``make check-crosstalk-fault`` times the tile on a copy of its extraction
whose couplings are all written as ground (``tests/cases/spef_grounded.py``): the check fails on ``the coupled
capacitance of rename_tile reads 0.0 fF``. The planned fault of review row X4 (one loop bit's spacing rule taken
off, its repeaters kept) needs the rule in the main line first; it is not built yet.

Directions applied
------------------

The check prints the sides of the worst path between registers of ``clk`` for each check. On the baseline at SS,
functional mode (``make check-crosstalk``, sessions ``tile_func_slow`` and ``top_func_slow``):

================================================== ============ ============ =============== ==========
Path, check                                        launching    data         capturing       pessimism
                                                   clock        (from clock  clock           given back
                                                                pin)
================================================== ============ ============ =============== ==========
tile, setup: ``u_map.g_entry[14].stored_tag[1]``   +23.1 ps     +330.9 ps    -28.1 ps        14.8 to
to ``u_lane.rn_ready[2]``                          (later)      (later)      (earlier)       55.4 ps
tile, hold: ``u_ready.ready_int[141]`` to          -29.5 ps     -8.6 ps      +34.5 ps        -7.1 to
``u_ready.ready_int[29]/SI``                       (earlier)    (earlier)    (later)         -32.4 ps
top, setup: ``u_events.wk_flags_tag_q[0]`` to      +51.3 ps     +243.6 ps    -30.0 ps        13.1 to
``u_tile_0/wk_flags_tag[0]``                       (later)      (later)      (earlier)       51.5 ps
top, hold: ``u_ingress.g_lane[7]...q[32]`` to      -52.6 ps     -12.0 ps     +45.4 ps        -13.1 to
``u_egress.g_lane[2]...q[3]/SI``                   (earlier)    (earlier)    (later)         -51.5 ps
================================================== ============ ============ =============== ==========

The data sides come from the tool's model, the clock sides from the check's reading of the clock nets' couplings.
Without that reading the first run of the check showed the capturing clock unchanged on every path (the model alone
slows no clock), which the check now fails.

Baseline
--------

The first build of the folded sources with the release 1.4 layout scripts (commit baa6a4c, ``make pnr-all
THREADS=8``, 6.2 minutes), timed by ``make check-crosstalk`` (12 sessions, 17 seconds at 6 jobs of 2 threads):

====== ====== ====== ====== ========== =========== ==============
Scope  Mode   Corner Check  Plain      Coupled     Failing ends
====== ====== ====== ====== ========== =========== ==============
tile   func   SS     setup  +35.5 ps   -246.5 ps   0 to 1,032
tile   func   SS     hold   +27.6 ps   -45.6 ps    0 to 335
tile   func   FF     hold   +12.4 ps   -18.2 ps    0 to 250
tile   shift  SS     hold   +27.6 ps   -45.6 ps    0 to 335
tile   shift  FF     hold   +12.4 ps   -18.2 ps    0 to 250
top    func   SS     setup  +42.6 ps   -211.4 ps   0 to 2,943
top    func   SS     hold   +35.1 ps   -108.9 ps   0 to 621
top    func   FF     hold   +10.6 ps   -70.5 ps    0 to 1,652
top    shift  SS     hold   +35.1 ps   -108.9 ps   0 to 623
top    shift  FF     hold   +10.6 ps   -70.5 ps    0 to 1,654
flat   func   SS     setup  +43.2 ps   -328.7 ps   0 to 9,953
flat   func   SS     hold   +35.1 ps   -111.4 ps   0 to 670
flat   func   FF     hold   +9.7 ps    -76.4 ps    0 to 1,586
flat   shift  SS     hold   +35.1 ps   -111.4 ps   0 to 672
flat   shift  FF     hold   +9.7 ps    -76.4 ps    0 to 1,588
====== ====== ====== ====== ========== =========== ==============

Setup in shift mode passes in every scope (+5,385.6, +493.1 and +509.5 ps under coupling). The plain column is the
check's own extraction with couplings as ground, not the sign-off's. Coupled capacitance is 87% of the tile's wire
capacitance (25,599 of 29,425 fF), 70% of the top's to named nets (59,955 of 85,378 fF) and 69% of the clock nets' at the top
(1,668 of 2,414 fF over 1,400 nets; the tile's 163 of 244 fF over 167 nets), spread over hundreds of small
neighbours for each clock net rather than a few long parallel runs.

Failing ends under coupling, by class (functional mode; shift mode has the same hold classes):

===================================== ======================== ==================================================
Class                                 Ends (worst)             Where
===================================== ======================== ==================================================
spine bus bits, map write             537 (-199.2 ps)          top, setup into the tiles' ``bc_dst_*`` pins
spine bus bits, flag write            278 (-196.3 ps)          top, ``bc_flags_*``
spine bus bits, wakeup                639 (-211.4 ps)          top, ``wk_*``
spine bus bits, restore               203 (-186.8 ps)          top, ``rs_*``
operands into a tile                  48 (-114.4 ps)           top, ``op_*``
port wires on M7 (decode, dispatch)   653 (-131.5 ps)          top, from ``dec_*`` or to ``dsp_*`` ports
other top logic and scan              585 (-152.4 ps)          top
tile wires                            1,032 (-246.5 ps)        tile, mostly ``wk_*``, ``bc_*`` and ``op_*`` inputs
                                                               to the ready table and the lane's ready bits
clock nets                            worst share 35.0 ps      tile; top 82.8 ps, flat 109.8 ps: the launching
                                      (tile), 82.8 ps (top)    clock's later edge and the capturing clock's earlier
                                                               one on one path
hold paths that coupling speeds up    335 (-45.6 ps) tile,     mostly the scan links and the input ports' lane
                                      621 (-108.9 ps) top      registers; at FF 250 (-18.2 ps) and 1,652 (-70.5 ps)
flat, top to tile                     8,541 (-328.7 ps)        the restore and map-write loop through both levels
===================================== ======================== ==================================================

The worst victims by delay change (``victim:`` lines of the check): at the top, the nets into the APB's
synchronizers and the spine buses (+80 to +110 ps on one stage at SS, 7 to 16 fF coupled of 8 to 21 fF); in the tile,
the ready table's select logic (+59 to +63 ps on a stage). A stage's change is the change of arrival at the next pin
less that at the driver's input, so it includes the slower input edge that earlier stages hand on; nets of under
2 fF are listed with large changes for that reason. Hold victims at FF are the decode port wires into the lane
registers (-23 to -35 ps on one net) at the top and the restore and operand wires in the tile (-14 to -18 ps).

Runs
----

Each run rebuilt the levels named with the working tree's layout scripts and the settings given; the check was run
on it as on the baseline.

E1, tile: repairs under the model, clock rules of double width and spacing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: the repairs of the flow time the data without coupling, so they leave paths whose stages slow by a third
under the model. Fix: ``COUPLING_AIM=1`` (``tools/coupling_aim.tcl``) has every step from global placement on aim at
the model; the setting is kept in the database. The clock nets took double width and spacing above the leaves and
double spacing at the leaves (``flow/clock_ndr.tcl``).

Result: setup under coupling -246.5 to -107.1 ps (506 failing ends), hold -45.6 to -36.5 ps at SS and -18.2 to
-10.7 ps at FF; cell area 2,279.6 to 2,380.5 um² (+4.4%). The clock nets' coupled capacitance rose (163 to 205 fF):
the router wrote every wire of the double-width rule as taper, without the rule's spacing (the router's note: on M2 to M6 a
via has to be as wide as the metal above it, so wide wires keep the least width). Double width cannot be had on
the tile's layers with this kit and router.

E2, tile and top: E1 with double spacing alone on the clock nets, and the loop bits' rule at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fix: the clock nets above the leaves take double spacing at the least width, as the leaves do. At the top the same
repairs under the model and clock rules, and double spacing on the 192 bits of the map-write and flag-write buses
(``flow/rename/bus_ndr.tcl``: every net from a tile's ``bc_dst_*`` or ``bc_flags_*`` pin back through its buffers to
its driver, 1,800 nets).

Tile: setup under coupling -77.9 ps (187 failing ends), hold -27.1 ps at SS and -12.1 ps at FF; plain setup +46.8 ps;
cell area 2,377.8 um² (+4.3%); 174 um of ruled wire written as taper. The clock nets' coupled capacitance stayed at
195 of 256 fF: a leaf net's coupling is spread over 130 to 300 neighbours of 0.05 to 0.25 fF each, crossings on the
layers above and below for the most part, which spacing on the net's own layer does not reach. The clock's share
of the worst setup paths is still up to 35.3 ps, and 28 of the 50 worst paths would meet without it.

E3, tile: E2 with a smaller clock cluster and a sharper clock edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: a clock net's delay moves with its coupled load times its driver's resistance, so smaller leaf clusters with
sharper edges (``TILE_CTS_CLUSTER=20 TILE_CTS_MAX_SLEW=30``, in place of 30 and 50) should move less. Result: setup
under coupling -82.9 ps, hold -42.2 ps at SS and -17.2 ps at FF, and the clock's share of the worst setup paths up to
37.9 ps; all worse than E2. Left out.

E4, top: E2's settings at the top, with the aim off for detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top of E2 (repairs under the model, clock spacing, the loop bits' rule) reached global routing with setup under
the model at +1.96 ps and hold at -0.08 ps on the flow's estimate, with no overflow. Its detailed routing did not
converge: 98 to 199 violations from the fourth pass on, all on dispatch wires at their die pins on the south edge
(shorts and spacing on M6 and M7 against the tiles' obstruction). Under the aim the router leads long lone
wires off blocks that have no drawn view (the router's note), which moved these wires at their pins. The run was stopped.

Fix: the aim is turned off at the end of the repair on global routes (``tools/coupling_aim_route.tcl``) and on again
before the repair on the routes (``flow/rename/detail_route.tcl``). Result on the routed top (with E2's tile): routing
clean (0 violations), 70,687 um of ruled wire written as taper. Under coupling:

====== ====== ====== ========== =========== ==============
Scope  Corner Check  Plain      Coupled     Failing ends
====== ====== ====== ========== =========== ==============
top    SS     setup  +59.6 ps   -88.5 ps    350
top    SS     hold   +22.6 ps   -58.5 ps    338
top    FF     hold   +8.7 ps    -36.1 ps    882
flat   SS     setup  +60.2 ps   -66.8 ps    200
flat   SS     hold   +22.6 ps   -49.5 ps    233
flat   FF     hold   +8.7 ps    -48.2 ps    1,236
====== ====== ====== ========== =========== ==============

The spine buses came from -186.8 to -211.4 ps down to -11.6 to -30.7 ps; the worst class is now the port wires of the
wakeup inputs (``wk_*`` to ``u_events.wk_*_q``, -88.5 ps). Cell area of the top 4,970.2 to 5,337.0 um² (+7.4%).
Power at the peak workload (sign-off power check): tile 4.758 mW (baseline 4.351, +9.3%), top's own 19.18 mW (1.4:
17.15, +11.8%); both above the release 1.5 targets of 4.57 and 18.7 mW.

E5, tile: E2 with the clock's share in the repairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: the model leaves the clocks alone, so the repairs under it do not see the clock's share of setup and hold.
Fix: ``COUPLING_CLOCK_DERATE="1.25 0.75"`` (``flow/coupling_clock_derate.tcl``) derates the clock paths late and early
in the repairs after the tree, from the clock sides measured on the baseline (+15 to +23% late, -23 to -24% early at
SS). Result: hold under coupling +4.9 ps at FF (pass) and -2.8 ps at SS (3 ends), setup -86.7 ps; hold repair added
2,412 buffers after the tree and 856 on global routes, cell area 2,597.3 um² (+13.9%), tile power 5.358 mW (+23%).
The derate closes hold but at five times the power that the target leaves; left off.

E6, both levels: repairs under the model alone, no spacing rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To judge the rules of E2 and E4 by themselves: ``CLOCK_NDR=0 BUS_NDR_PINS=``, everything else as E4.

====== ====== ====== ========== =========== ============== ==================
Scope  Corner Check  Plain      Coupled     Failing ends   E4 (with rules)
====== ====== ====== ========== =========== ============== ==================
tile   SS     setup  +50.6 ps   -77.7 ps    343            -77.9 ps (E2)
tile   SS     hold   +41.8 ps   -40.9 ps    333            -27.1 ps (E2)
tile   FF     hold   +13.0 ps   -8.3 ps     44             -12.1 ps (E2)
top    SS     setup  +69.0 ps   -81.2 ps    398            -88.5 ps
top    SS     hold   +35.4 ps   -31.4 ps    168            -58.5 ps
top    FF     hold   +11.8 ps   -38.8 ps    1,097          -36.1 ps
flat   SS     setup  +67.4 ps   -77.0 ps    387            -66.8 ps
flat   SS     hold   +35.4 ps   -43.4 ps    193            -49.5 ps
flat   FF     hold   +11.8 ps   -33.8 ps    1,091          -48.2 ps
====== ====== ====== ========== =========== ============== ==================

The clock nets' coupled share was 70% in the tile (76% with the rule) and 67% at the top (75% with it), and the
map-write bits came out at -24.1 ps (-30.7 ps with their rule). The rules do not pay here and are left off by default
(``CLOCK_NDR=0``, ``BUS_NDR_PINS`` empty); both stay as settings. Routing clean at both levels. Top's worst classes:
wakeup port wires (137 ends, -81.2 ps), decode and dispatch port wires (227 ends, -64.3 ps), retire port wires
(14 ends, -60.2 ps).

E7, tile: E2 with power recovery under the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fix: ``TILE_RECOVER_POWER=100`` (``flow/rename_tile/grt_recover.tcl``, as the top's recovery) after the repair on
global routes. The flow's own ``RECOVER_POWER`` stops in a session with two corners, where its power report names no corner, hence the tile's own
step. Result: every move of the recovery was taken back (the table's rows end in ``x``), area unchanged; no gain. The step left the main line after commit 168f0d7, where it stands.

E8, both levels: E6 with a setup margin for the clock's share
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: the repairs under the model leave each path short by the clock's share, 35 to 57 ps on the worst paths, which
the model does not see. Fix: ``SETUP_SLACK_MARGIN=40`` in every setup repair of both levels and
``TOP_RECOVER_SETUP_MARGIN=40`` in the top's power recovery. Result: the top's repair on global routes ended at
+8.3 ps under the model, short of the margin; under coupling

====== ====== ====== ========== =========== ============== ===========
Scope  Corner Check  Plain      Coupled     Failing ends   E6
====== ====== ====== ========== =========== ============== ===========
tile   SS     setup  +53.3 ps   -76.2 ps    188            -77.7 ps
tile   SS     hold   +44.0 ps   -36.2 ps    341            -40.9 ps
tile   FF     hold   +13.1 ps   -10.9 ps    73             -8.3 ps
top    SS     setup  +90.8 ps   -70.2 ps    219            -81.2 ps
top    SS     hold   +39.7 ps   -48.3 ps    286            -31.4 ps
top    FF     hold   +13.8 ps   -42.1 ps    1,123          -38.8 ps
flat   SS     setup  +94.1 ps   -48.9 ps    173            -77.0 ps
flat   SS     hold   +39.7 ps   -42.9 ps    164            -43.4 ps
flat   FF     hold   +13.1 ps   -46.8 ps    1,247          -33.8 ps
====== ====== ====== ========== =========== ============== ===========

Cell area: tile 2,414.1 um² (E6 2,389.0), top 5,327.6 um² (E6 5,322.5). Power at the peak workload: tile 4.816 mW (E6 4.792), the top's own 18.703 mW (E6 18.851); 11,998 repair buffers in the top (baseline 7,996; ``make pnr-buffer-classes``), of them 3,254 on scan links and 2,945 for hold at the ports. Spares 264 and 528, worst reach 17.63 and 24.23 um; pins and outlines as a release 1.3 build. These settings are now the main line's defaults.

Sign-off of run E8 (``signoff run`` of both levels on its databases, from a working tree of commit 1a89cde): every
check passes but ``record`` (setup slack, cell area, power and wire length moved from the release 1.4 rows) and, at
the top, ``levels``, which follows the tile's verdict. Setup at SS +77.8 ps in the tile and +94.5 ps at the top, hold
at FF +12.5 and +13.6 ps (at SS +44.3 and +39.3 ps) in both modes, worst clock slew at TT 48.2 and 42.6 ps (the top's
at ``spare_r0c00_SDFHx1_0/CLK``, 59.3 ps in 1.4), block power 57.23 mW of which the tiles' 38.53. ``make checks`` on the
same databases: flat timing +94.84 ps setup and +12.55 ps hold in four sessions, insertion 334.9 ps and skew 26.4 ps,
SLVT share 14.3%, IR drop 1.764% summed, scan shift through 27 chains and 14,536 flops, spares as above; every own
check passes but ``check-crosstalk``. The tile does not move: its worst paths run
from its input pins, whose budgets (400 ps for the wakeup tags, 450 ps for the broadcast) leave the ready table
631 to 681 ps, which the table's logic under coupling does not meet whatever the repair sizes. The top's worst class
is now its own input ports: the wakeup inputs (144 ends, -70.2 ps), decode and dispatch (49 ends, -61.4 ps) and
retire (21 ends, -51.3 ps).

E9, both levels: E8 with hold repaired on the routes under coupling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: the flow's hold repairs see neither the clock's share nor, on the routes, the coupling of the data. Fix: a
stage of its own after the detailed route (``COUPLED_HOLD_MARGIN=5``, ``tools/coupled_hold_repair.tcl``): the routes
extracted with their couplings, the clock nets read late at twice and early at none of their couplings, the data
under the model, hold repaired to 5 ps with the kit's delay cells, placed and routed incrementally. Run from E8's
global routes (the top kept E8's tile views, the flat session took E9's tile).

====== ====== ====== ========== =========== ============== ===========
Scope  Corner Check  Plain      Coupled     Failing ends   E8
====== ====== ====== ========== =========== ============== ===========
tile   SS     setup  +55.1 ps   -77.4 ps    241            -76.2 ps
tile   SS     hold   +48.9 ps   -13.9 ps    13             -36.2 ps
tile   FF     hold   +14.9 ps   +0.0 ps     0              -10.9 ps
top    SS     setup  +48.9 ps   -95.8 ps    609            -70.2 ps
top    SS     hold   +40.4 ps   -23.2 ps    13             -48.3 ps
top    FF     hold   +12.3 ps   -29.7 ps    125            -42.1 ps
flat   SS     setup  +53.2 ps   -98.5 ps    683            -48.9 ps
flat   SS     hold   +40.4 ps   -27.0 ps    18             -42.9 ps
flat   FF     hold   +12.3 ps   -25.7 ps    77             -46.8 ps
====== ====== ====== ========== =========== ============== ===========

The tile took 462 delay cells and its hold at FF under coupling closed; the 13 ends left at SS are the readout's
path from ``ro_index`` to ``ro_data`` through the tile, port to port. Tile power 4.868 mW (E8 4.816). The top found
5,399 ends below the margin and took 6,219 delay cells (cell area 5,727.4 um², +7.5%); its hold improved, but the
ports' paths, whose setup under coupling fails as well, keep their misses, and setup under coupling lost 25.6 ps at
the top and 49.6 ps flat. The stage is therefore on in the tile and off at the top.

E10, both levels: the main line's settings at 8 threads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E8's settings with the tile's hold stage of E9, built from synthesis with ``make pnr-all THREADS=8`` (commit 3845eb2,
5.3 minutes), as a release build is:

====== ====== ====== ========== =========== ============== ===========
Scope  Corner Check  Plain      Coupled     Failing ends   E8
====== ====== ====== ========== =========== ============== ===========
tile   SS     setup  +55.1 ps   -77.4 ps    241            -76.2 ps
tile   SS     hold   +48.9 ps   -13.9 ps    13             -36.2 ps
tile   FF     hold   +14.9 ps   +0.0 ps     0              -10.9 ps
top    SS     setup  +94.9 ps   -64.1 ps    174            -70.2 ps
top    SS     hold   +31.7 ps   -40.3 ps    219            -48.3 ps
top    FF     hold   +11.8 ps   -34.8 ps    1,181          -42.1 ps
flat   SS     setup  +93.4 ps   -47.8 ps    100            -48.9 ps
flat   SS     hold   +31.7 ps   -36.7 ps    127            -42.9 ps
flat   FF     hold   +11.8 ps   -37.9 ps    1,084          -46.8 ps
====== ====== ====== ========== =========== ============== ===========

In shift mode hold under coupling is -57.0 ps at FF and -64.5 ps at SS at the top (-59.7 and -57.9 ps flat), on the
scan links; the tile's is as in functional mode. The spine buses are all but closed (map writes -8.3 ps over 7 ends,
wakeups -1.8 ps over 3); the classes left are the top's input ports (wakeup 83 ends, -64.1 ps; decode and dispatch
61 ends, -51.6 ps; retire 10 ends, -51.5 ps) and hold. 12,093 repair buffers in the top; spares 264 and 528, worst
reach 17.63 and 23.84 um; pins and outlines as a release 1.3 build; the top's M7 over the tiles 79,630 um with 330,084
crossings of tile M6 signal wires, and 315.0 um of top M4 and M6 beside 341 tile edge wires.

Sign-off of run E10 (``signoff run ... --record`` of both levels on its databases, from a working tree of commit
8a49ca0): SIGNOFF PASS for ``rename_tile`` (26 passed) and ``rename`` (28 passed), the record check not applicable
since the run wrote the rows now in runs/signoff.csv, and ``lock`` not applicable since the working tree lay outside
the repository's folder. Setup at SS +77.9 ps in the tile and +91.5 ps at the top, hold at FF +14.1 and +11.4 ps (at SS
+47.1 and +30.8 ps) in both modes, worst clock slew at TT 48.5 and 26.2 ps, tile power 4.868 mW, block power
57.53 mW of which the tiles' 38.94, so the top's own 18.59 mW. ``make checks`` on the same databases: flat timing
+92.77 ps setup and +11.39 ps hold in four sessions, insertion 330.0 ps and skew 30.3 ps, SLVT share 17.5%, IR drop
1.648% summed, scan shift through 27 chains and 14,536 flops, spares as above; every own check passes but
``check-crosstalk``.

E11 to E13: scan chains in the order of the clock tree's leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause. The chains are stitched by location at global placement, before the tree exists. On run E10, 3,779 of the
top's 6,025 scan links (63%) joined flops on two different leaf nets, and 2,054 of those carried hold buffers against
108 of the 2,246 links within one leaf; in the tile 157 of 314 against 3 of 703. A link between leaves meets the
spread of the two leaves' clocks, which coupling widens (review row X2), so the scan links held 2,861 of the top's
12,093 repair buffers and most of the shift mode's hold misses.

Fix. ``flow/scan_leaf_order.tcl`` (``SCAN_LEAF_ORDER``) reorders each chain once the tree is built, before the repairs
after the tree, with no buffer yet on a link. A chain keeps its flops, its head's scan-in net and its last flop, so
its ports, length, inverter and the rule that no chain ends on a synchronizer's first stage stay as stitched; only
the order inside changes. ``make check-scan`` traces and shifts the chains of the layout, so it judges the new order
as it judged the old.

- E11 (both levels, the working tree of commit 142c3b6 with a first form of the script, not committed, that put the
  leaves in the order of their flops' mean place in the chain and each leaf's flops in stitched order): links between
  leaves fell to 1,320 at the top and 94 in the tile, but the top's scan wiring grew from 9.7 to 20.8 mm, with 216
  links over 20 um and one of 142.5 um. Repair buffers in the top 9,112. The tile's plain setup fell to +10.1 ps
  (E10 +55.1) and under coupling to -111.3 ps on the readout path from ``ro_index`` to ``ro_data``, port to port,
  whose slack moves with any change that the tile's repairs see. At the top under coupling: setup -73.0 ps, hold
  -35.0 ps at FF and -42.1 ps at SS in both modes, flat setup -57.1 ps.
- E12 (both levels, the same working tree with the order of the committed script: from the head, the next flop is
  the nearest of the next 32 in stitched order, a change of leaf counting as 10 um more): links between leaves 1,957
  at the top and 144 in the tile, the top's scan wiring 11.8 mm with none over 66 um; at the top under coupling setup
  -65.9 ps, hold -33.6 ps at FF and -46.0 ps at SS in both modes, 10,135 repair buffers. The tile's readout path came out at -7.3 ps plain, so the
  tile's sign-off would fail; its hold under coupling met at FF and SS (+0.0 and +0.7 ps) but its scan links had held
  only 157 buffers. The tile therefore keeps its stitched chains.
- E13 (the top alone, ``make pnr-all THREADS=8`` of commit 640d71c's settings; the tile byte for byte run E10's):
  links between leaves 2,054 of 6,032 at the top, scan wiring 11.5 mm (longest link 45.0 um), links between leaves
  with hold buffers 654 (E10 2,054).

================ ====== ====== ========== =========== ============== ===========
Scope            Corner Check  Plain      Coupled     Failing ends   E10
================ ====== ====== ========== =========== ============== ===========
top              SS     setup  +87.5 ps   -46.9 ps    113            -64.1 ps
top              SS     hold   +31.1 ps   -53.0 ps    529            -40.3 ps
top              FF     hold   +11.4 ps   -40.2 ps    1,140          -34.8 ps
top, shift       SS     hold   +31.1 ps   -61.2 ps    531            -64.5 ps
top, shift       FF     hold   +11.4 ps   -53.3 ps    1,142          -57.0 ps
flat             SS     setup  +87.6 ps   -25.4 ps    39             -47.8 ps
flat             SS     hold   +31.1 ps   -42.0 ps    288            -36.7 ps
flat             FF     hold   +11.4 ps   -35.8 ps    1,068          -37.9 ps
================ ====== ====== ========== =========== ============== ===========

Hold paths that start at a register and miss under coupling: at the top 98 ends at FF (worst -11.7 ps) and none at
SS, against 138 (-15.4 ps) and 2 on E10; flat 23 (-5.1 ps) and none, against 37 (-8.7 ps) and 1. Every other hold
miss starts at an input port: 1,042 of the 1,140 at FF, led by ``dec_payload``, ``dec_src_index``, ``rt_*_old_tag``
and ``wk_*``, and in shift mode ``rst_n`` into the reset synchronizer (-53.3 ps, removal). The top's repair buffers fell
to 9,992 (scan links 1,241, hold at the ports 2,161, hold on spine register pairs 504; ``make pnr-buffer-classes``).
Hold at SS under coupling lost 12.7 ps against E10 on the input ports' paths: the flow's last hold repair on the
routes was undone by the tool this time, since it cost setup (a round that the tool weighs and takes back), so the
ports' paths kept less padding. Setup under coupling gained 17.2 ps at the top and 22.4 ps flat. E13's settings are
the main line from commit 640d71c on.

E14, top: E13 with hold repaired on the routes under coupling, input ports left out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause. On E13 the register-to-register hold misses under coupling are few (98 ends at FF); the input ports' hold
misses hang on the budgets' reference register like their setup (see below), so padding them costs their setup, as
E9 showed. Fix tried: the top's coupled hold stage (``COUPLED_HOLD_MARGIN=5``) with the inputs of the core clock's
budgets left unpadded (``COUPLED_HOLD_SKIP_FROM``: ``dec_*``, ``dsp_credit``, ``wk_*``, ``rt_*``, ``fl_*``,
``scan_in*``). The stage found 5,455 ends below its margin (-77.2 ps at worst) in its own session and added 4,439
delay cells (scan links 1,354, spine register pairs 2,439), many more than the check finds failing; the two sessions
differ in ways not run down in this stop. Under the check the top's hold at FF came to -36.0 ps (E13 -40.2), at SS
-49.6 ps, setup -39.7 ps, flat -25.8 ps setup and -33.1 and -42.5 ps hold, for 14,431 repair buffers. The stage stays
off at the top.

E15, tile: the main line without the setup margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause looked for. The tile's power at the peak workload is 4.868 mW on the main line against 4.351 mW on the
baseline. By the sign-off's power table of each instance, the rise is 0.348 mW in 802 more repair buffers of the
setup repairs (1,976 against 1,174), 0.099 mW in 684 more hold buffers (719 against 35, the coupled hold stage's 462
among them), 0.066 mW in larger port buffers and 0.046 mW in restructured gates; the logic that both share rose by
0.18 mW with the load of the new cells. Fix tried: ``SETUP_SLACK_MARGIN=0`` in the tile (``make pnr-tile
THREADS=8``, working tree of commit 7028613), since the 40 ps margin asks the repairs under the model for more than
the tile's input budgets allow. Tile power 4.829 mW (``signoff run ... --only power``), setup under coupling -91.5 ps
(main line -77.4), plain +25.9 ps, hold under coupling +3.0 ps at FF and -21.5 ps at SS. The margin is not what
costs the power: the repairs under the model buffer the same nets without it, and setup under coupling lost 14 ps.
The main line keeps the margin.

What limits the port paths
~~~~~~~~~~~~~~~~~~~~~~~~~~

A port budget counts from the clock arrival at a reference register, the one nearest the mean arrival when the
constraints are read (the sign-off's ``at_mean_arrival``). At the top that register is
``u_retire_map.g_entry[49].stored_tag[5]``, behind a clock gate. Under coupling its clock comes late (359.1 ps at SS on
run E8) while the capturing register of a wakeup input, ``u_events.wk_flags_tag_q[20]``, clocks early (225.6 ps): the
two share only the root of the tree, so no pessimism comes back, and 133.5 ps of the clock's spread falls on a path
that has 470 ps after its 610 ps budget. That path also carries three hold delay cells (two HB3xp67 and an HB1xp67,
197 ps under coupling at SS), which hold repair put there because the same reference makes the earliest arrival 0 ps
after a late reference clock. The port paths thus pay the clock's share twice, through the reference at both ends of
the window. Closing them needs either the budgets counted from a reference that coupling does not move, which is the
sign-off's convention and not the project's to change, or the port registers placed and clocked next to the
reference; neither was tried in this stop. On run E13 the reference is ``u_int_free_list.g_bank[5].g_row[3].stored_tag[6]``,
again behind a clock gate: for setup its clock comes at 351.0 ps under coupling and the capturing register of
``wk_flags_tag[17]`` at 216.9 ps (134.1 ps), and for hold at 215.9 ps against 355.3 ps at the capturing register of
``rt_dst_class[3]`` (139.4 ps), which sets the worst setup (-46.9 ps) and the worst hold at SS (-53.0 ps) of the top.

Strength of the model
---------------------

The tool's model is fitted to its sign-off, not given as a factor on the couplings. On the baseline tile, plain timing
with every coupling of the data nets read at a factor on the late side and another on the early side, the clock nets
as extracted, gives the worst setup and hold in ps (a late factor moves only setup and an early one only hold, so
those rows give the one that moves):

=============================== ============== ==============
Timing                          SS             FF
=============================== ============== ==============
plain                           +35.5, +27.6   +149.2, +12.4
the model, data only            -161.3, +15.8  +116.0, +5.0
late x1.5                       -13.3          +144.8
late x2                         -74.8          +134.6
late x2.5                       -141.9         +123.4
late x3                         -206.8         +111.6
early x0.5                      +23.6          +9.3
early x0                        +11.2          +2.9
=============================== ============== ==============

The model thus acts as the couplings counted 2.6 to 2.9 times late and 0.15 to 0.2 times early. The check's treatment
of the clock nets (twice late, not at all early) is of about the same strength and a little milder on the late side.

Unchecked
---------

- Coupling between the levels. Each level is extracted alone. On the baseline (``make level-coupling``,
  ``flow/level_coupling.py``): the top's M7 runs 79,630 um over the eight tiles (7,262 um over each north tile and
  12,614 to 12,741 um over each south tile) and crosses the tiles' M6 signal wires 278,351 times; the top's M4 and
  M6 run 370 um within 0.2 um of the 252 tile wires that lie along the tiles' spine edges (9 to 82 um a tile). On run E8, the main line's settings: 79,630 um of M7 over the tiles, 327,571 crossings, 314.8 um beside 336 edge wires. On the release 1.5 build (commit 640d71c): 79,630 um, 330,084 crossings, 291.5 um beside 341 edge wires. The
  tracks beside the tile edges are not kept free of top signals, so both stay unchecked.
- Noise and glitches. The layout tool reports no noise on a quiet net and no glitch; neither was analysed.
- The planned fault case of review row X4 (one loop bit's spacing rule taken off, its repeaters kept) is not built,
  since no bus bit takes the rule on the main line.
- A stage's change in the victims' list includes the slower input edge that earlier stages hand on; it is not the
  change of that net alone.
- Views under the aim. With ``COUPLING_AIM=1`` the tile's timing views are written from a database that aims at the
  model, so they carry its terms (the tool says so when they do not); the top's flow and the sign-off of the top read
  these views. Views written without the aim were not compared.

Where it stands
---------------

No run meets the targets of release 1.5 under coupling. The repairs under the model took the spine buses from -211.4
ps to within a few ps of closing, the flat block's setup from -328.7 to -25.4 ps, and, with a hold repair of its own
on the routes, the tile's hold at FF to +0.0 ps; the scan chains in the order of the clock tree's leaves (E13) left no
hold path from a register missing under coupling at SS and 98 at FF, and took the top's repair buffers from 12,093 to
9,992. Setup still misses at every level and hold at the top and flat, the tile's power is 12% above the baseline's
against a 5% target (E7 and E15 did not lower it), and the top's repair buffers are 9,992 against 8,650. Three kinds
of attempt stand for each miss: the repairs under the model (E1, E2, E4, E6), rules and tree shapes for the clock and
the loop bits (E1 to E4, E6), and margins, stages and orders for the clock's share (E5, E9 and E14 for hold, E8 for
setup, E11 to E13 for the scan links). What is left is the clock's spread on paths between a port's reference register
and the register that captures, which the budgets of the ports and of the tile's inputs do not leave room for under
this model, and the removal check of ``rst_n`` in shift mode. The misses are listed in ``signoff/pending`` with their
best figures and what limits each.

The release build of commit 640d71c (``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone;
runs/release.rst, section Release 1.5) equals run E13 file for file (final DEF, netlist and parasitics of both levels compared with
``cmp``), and its ``make check-crosstalk`` gave E13's table to the tenth of a ps.
