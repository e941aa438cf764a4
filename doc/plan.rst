Rename unit implementation plan
===============================

The rename unit of the core's out-of-order pipeline renames one group of eight decoded micro-ops in every cycle of the 900 MHz core clock, which is 7.2 G ops/s. It is built in ASAP7 as eight identical lane tiles (``rename_tile``, instances ``u_tile_0`` to ``u_tile_7``) and the top logic (``rename``) in a horizontal spine between two rows of four tiles. Every port of the block is registered in the spine, so a tile has pins only on its spine-facing edge. The ports and registers are specified in the interface specification. This document gives the structure, the floorplan and the clocking, and derives the main sizes and margins.

Pipeline
--------

A group accepted in cycle 0 is presented to dispatch in cycle 3. An accepted group never stalls, since its dispatch slot was reserved by a credit when it was accepted.

===== ============================== ================================================================ =================================================================
Cycle Registers read                 Top                                                              Tile
===== ============================== ================================================================ =================================================================
0                                    counts, per lane and class, the older lanes that write it, on
                                     the decode input path
1     IN, head windows               picks each lane's new tags from the head windows by those        looks up three sources, flags and old destination, applies the
                                     counts, steps the conditional block, drives the eight map and    in-group bypass, reads the ready table and snoops the wakeups;
                                     flag writes to every tile                                        writes all eight lanes' mappings, clears the new tags' ready
                                                                                                      bits and loads RN at the end of the cycle
2     RN (tile), PL (top)            carries payload, valid bits and predication                      snoops the wakeups again and drives the five operands to the top
3     OUT                            drives ``dsp_*``
===== ============================== ================================================================ =================================================================

The map update is a one-cycle loop. It starts at the IN register and the head windows, crosses the spine and ends in all eight maps and ready tables, so the next group reads an updated map and no cross-group bypass exists. The writer counts are taken ahead of IN, where the decode input delay of 445 ps leaves time, so the top's share of the loop is a register, an 8:1 select and a 2:1 class select.

Registers and tags
------------------

======== ======= ======== ==================== ============
Class    Logical Physical Free-list ring slots Parameter
======== ======= ======== ==================== ============
integer  32      192      160                  ``NUM_INT_PREGS``
vector   32      192      160                  ``NUM_VEC_PREGS``
flags    1       72       72 (71 tags)         ``NUM_FLAG_PREGS``
======== ======= ======== ==================== ============

Tags are 8 bits and every class has its own tag space. The ready table of each tile holds 456 bits. Each of the eight wakeup ports wakes one register result and one flags result, since an op that writes a register and the flags takes two tags.

The rate holds while every group retires within 14 cycles of its presentation, dispatch returns credits within three cycles and at most three ops of a group write the flags. The reference model's envelope run (``model/envelope.py``) gives, at a 14-cycle retire, a lowest free count of 24 integer or vector tags against the 24 that the ``dec_ready`` rule needs, and 20 flags tags against 19. One more cycle of retire latency drops the rate to 7.62 ops a cycle. ``NUM_INT_PREGS`` is therefore 192, the smallest value of its range that keeps the envelope. Trial synthesis showed that no value of the range brings the cell counts near the first estimate (runs/trial_synthesis.rst), so the estimate was corrected instead.

Units
-----

======================= ====== =====================================================================================
Unit                    Level  Contents
======================= ====== =====================================================================================
map                     tile   65 entries of 8 bits, eight write ports (youngest lane wins), restore and readout ports
ready table             tile   456 bits, sixteen set ports, sixteen allocation clears (clear wins), five read ports
lane rename             tile   operand lookup, in-group bypass, wakeup snoop, RN register
free lists              top    three rings of eight interleaved banks, registered head windows, retire heads
retirement map          top    65 entries, eight write ports at retire, read for the restore copy and readout
conditional block       top    block state carried across groups
ingress and egress      top    IN, PL and OUT registers, credit counter, ``dec_ready``
event inputs            top    wakeup, retire, flush and credit registers at the east end, restore sequencer
APB slave and readout   top    CTRL and STATUS, map readout crossing as a request and acknowledge pair
======================= ====== =====================================================================================

In release 1.1 the APB slave also accepts table 9 of the map window, words 0 to 2, and the readout returns there the free count of the integer, vector or flags list. The count is chosen by ``tile[0]`` on the branch that tables 8 and 9 share, beside the retirement map's entry, and no register is added.

Clocks, resets and modes
------------------------

============ ============ ======== ========= ==============================
Clock        Port         ``func`` ``shift`` Relation
============ ============ ======== ========= ==============================
``clk``      ``clk``      1.111 ns 10 ns     enters at the southwest corner
``apb_pclk`` ``apb_pclk`` 10 ns    10 ns     asynchronous to ``clk``
============ ============ ======== ========= ==============================

The resets ``rst_n`` and ``apb_presetn`` are asserted asynchronously at the pins and released through two-flop synchronizers, the only asynchronous flops of the design. Inside, every reset is synchronous, because the kit's scan flops have no asynchronous reset. The core reset reaches the tiles and the top units through a pipeline of three registered stages, and everything leaves reset from its last stage, so no group is accepted before every tile is out of reset. Mode bits cross to ``clk`` through synchronizers. The map readout crosses as a request and acknowledge pair with the address and the data held stable.

In ``shift`` mode ``scan_en`` is high. The flow's constraints leave ``scan_en`` free, so registers behind clock gates are timed and hold-repaired in both modes, and sign-off's modes set it by case analysis.

Floorplan
---------

The floorplan script (``flow/floorplan.py``) derives every size from the synthesized netlists and prints the derivation. The figures below come from the trial synthesis of the committed RTL.

Tile
~~~~

The tile has 16,603 cells and 2,006.8 um² of cell area. The scan flops add 74.7 um² and the taps 26.8 um². At 54% utilization the core side is the square root of 2,108.3 / 0.54, or 62.48 um, which is rounded up to 232 rows (an even number, so that the mirrored north row keeps its rails) of 0.27 um, 62.64 um. With a margin of 0.54 um on each side the tile is 63.72 um square.

Spine
~~~~~

The spine is set by its horizontal bus tracks, not by its cells.

=========================== =====
Bus along the spine         Wires
=========================== =====
map and flags broadcast     192
wakeup                      152
restore copy                76
map readout                 71
retire frees                160
free-list heads             24
tile scan chains and enable 33
tile reset                  1
**total**                   **709**
=========================== =====

M4 has 20.83 tracks per um, of which 36% lie under the via stacks at the rails, and M6 has 15.62, of which 7.4% lie under the straps at a 10.8 um pitch. That leaves 27.89 free tracks per um. Where the buses take half of them, the spine is 709 / (0.5 x 27.89) = 50.84 um, rounded to 51.30 um (186 rows). The top's cells alone would need 25.2 um, and the east pins 26.4 um.

Release 1.1 adds the three 8-bit free counts, 24 wires from the free lists' count registers along the spine to the readout. The outline is frozen, so they are routed in the spine as sized here.

Die
~~~

Lanes 0 to 3 form the north row and lanes 4 to 7 the south row, both west to east. The tile is drawn with its pins on its north edge, so the south row is placed R0 and the north row MX. Channels between tiles are 8.10 um.

============ ====================================== =========
Dimension    Derivation                             Value
============ ====================================== =========
width        4 x 63.72 + 3 x 8.10                   279.18 um
height       2 x 63.72 + 51.30                      178.74 um
============ ====================================== =========

Each lane's IN, PL and OUT registers sit in the spine beside its tile, the allocation and head windows at the centre, retire, flush, wakeup, the retirement map and the free-list rings toward the east end, and the APB slave and the clock entry at the west end. The die has no standard-cell rows outside the spine. Decode wires cross the north row and dispatch wires the south row on M7, which the tiles leave free, from pins on the die edges to port buffers in the spine. The 794 dispatch wires need fewer tracks than the 76% of M7 that the grid's straps leave.

Timing of the map-update loop
-----------------------------

The loop is budgeted at the tile's broadcast pins. The top must deliver ``bc_*`` at the farthest tile by 450 ps after the clock edge, and the tile has the remaining 1,111 - 450 - 30 = 631 ps for the map write and the ready clear. At placement, after repair, the worst loop path had +79 ps at the top (from the IN register to ``u_tile_0``) and the tile's map write and ready clear had +78 ps and +84 ps. The delayed ready clear of the first plan is therefore not built.

Clock tree
----------

The core clock enters at the southwest corner. The targets are an insertion delay of at most 600 ps at every corner, from ``clk`` to any register of either level, and a skew of at most 100 ps, both on flat timing. The first estimate at the slow corner was 270 to 290 ps from the pin to the tiles' clock pins and about 230 ps inside a tile, so about 545 ps with derates.

Inside a tile the tree has three to four levels (a root, leaf buffers and the map's clock gates) and a latency of 123 to 168 ps at the slow corner. At the top the tree builder drives the spine's registers, clock gates and the eight tile clock pins from the corner pin with SLVT buffers and a slew aim of 35 ps, and balances each tile pin by the latency of the tile's timing view. A clock ECO after routing then sets the Vt of each tile's own leaf buffer so that the tile's registers meet the mean arrival of the top's registers. The first plan's hand-built feed to the spine's midpoint with a balanced tree to the four tile columns was built and measured, and it was dropped: it added about 60 ps of insertion delay and left the spread of the top's gated branches unchanged (runs/top_clock_tree.rst).

============================ ================== ================
Figure (flat, derates in)    slow corner        fast corner
============================ ================== ================
insertion delay              257.9 to 336.3 ps  160.4 to 210.3 ps
skew, latest late arrival
less earliest early arrival  78.4 ps            49.9 ps
============================ ================== ================

The map-update loop launches in the spine and captures in every tile, so the tiles' registers are aimed at the top's mean arrival rather than at their own pins.

Repair of the top (release 1.2)
-------------------------------

Release 1.2 keeps the outline, pins, tiles and clock entry, and changes only how the top's flow repairs its wires and paths. The settings stand in the top's own flow configuration, so the tile's build does not read them (run record of the release 1.2 recovery).

Repeaters on the spine buses. A bus bit runs from its register in the spine along the spine to the tiles of up to four columns, and reaches each tile's pins north or south. With the platform's values for M6 (11.9 ohm/um, 0.176 fF/um) and M4 (20.3 ohm/um, 0.189 fF/um) and a BUFx4 (about 30 ps of its own delay at SS, 1.7 kohm of drive, 0.51 fF of input), the delay of a repeated wire is least at a spacing of sqrt(2 x 30 ps / (r c)), about 170 um on M6 and 125 um on M4. A bit along the whole spine (280 um) thus needs two or three repeaters on the trunk and one driver a tile column for the taps, five to seven in all. The layout tool's own buffering against crosstalk on nets into and over the tiles, which no limit of the specification asks for, had put about 12 a bit on the 420 bits of the map-write, flag-write, wakeup and restore buses (4,919 buffers) and turned the long wires into many short ones; with it off, repair leaves 5.9 a bit (2,457). Giving the estimate the trunk's layers (M4 to M6) for every net, or keeping the bus nets to those layers, was tried and made both the estimate and the routes worse, since most nets are short and route on M2 and M3.

Hold margin. Hold repair aims at the hold floor that release 1.2 keeps for a later metal-only ECO (5 ps) plus the worst loss between the flow's estimate on global routes and the sign-off, which the baseline build showed at 2.6 ps (slow corner, both modes; 1.4 ps at the fast corner). The margin is therefore 8 ps, down from 10 ps. Hold repair alone may use the kit's delay cells (HB1xp67 to HB4xp67, about 12 to 34 ps at FF), which the platform bars with every cell of fractional drive; setup repair runs first, with the platform's cells. Port hold comes from the spread of the clock's arrival: the port budgets count from the mean arrival of the top's registers, and the retire and wakeup registers at the east end clock up to 43 ps after it at FF.

Power recovery. After repair on global routes, cells go back to smaller sizes and higher thresholds where setup keeps 20 ps on the flow's estimate, which reads setup 2 to 30 ps worse than the sign-off. The release's floors are +20 ps setup and +5 ps hold at sign-off.

Power grid
----------

Bumps lie on a 50 um grid with VDD and VSS in a checkerboard, 6 x 4 over the die. The top has M9 straps under the bump columns, M8 straps under the bump rows, M7 straps over the whole die at a 5.4 um pitch, and M1, M2, M5 and M6 in the spine. A tile has M1 and M2 rails, M5 straps, and M6 straps that are its power pins. M8 and M9 carry power only.

The static drop limit of 3% at 1.25 times the peak-workload power is 2.4% at the workload's own power. It is shared as 0.6% inside a tile and 1.8% in the top, since the drops of the two levels add. A tile's M6 straps are fed only where the top's M7 straps cross them, so the tile's drop is analysed with its sources at those crossings, at the worst column offset, and the drop along M6 is counted in the tile's share.

Test
----

Full scan uses the kit's SDFH flops, which are swapped in after the floorplan and stitched by location after global placement. Chains run out from the scan port edge and back.

============================ ====== ====== =============
Domain                       Flops  Chains Longest chain
============================ ====== ====== =============
each tile                    1,025  2      513
top, ``clk``                 6,279  10     628
top, ``apb_pclk``            61     1      61
============================ ====== ====== =============

Every chain is shorter than 700 flops. Clock gates with their test enable tied to ``scan_en`` gate the map entries, the free-list ring entries, the retirement map entries and the pipeline registers. The reset synchronizers' flops are not on a chain.

Spare cells (release 1.3)
-------------------------

Both levels hold clusters of spare cells, so that a logic fix after the base layers are made can be built by changing metal and via layers alone. A cluster holds 21 cells and one tie-low cell (TIELOx1) whose net holds every spare input of the cluster. All are of regular threshold and of drives that the platform allows. Outputs are left open.

=============== =================================================================================== ===========
Level           Cluster contents (each ``_ASAP7_75t_R``)                                            Tied inputs
=============== =================================================================================== ===========
``rename_tile`` 4 INVx1, 2 NAND2x1, 2 NOR2x1, 2 AND2x2, 2 AO32x1, 2 AO221x1, AO332x1, OR3x1, OR4x1, 61
                AND3x1, BUFx2, 2 SDFHx1
``rename``      4 INVx1, 2 AND2x2, 2 NAND2x1, 2 NOR2x1, 2 AO32x1, AO221x1, AO332x1, OA211x2, OR2x2, 59
                AO21x1, OA22x2, BUFx2, 2 SDFHx1
=============== =================================================================================== ===========

The mix follows the cells that synthesis uses most at each level (AO332, AO32, AND2, AO221, OR3 and OR4 in the tile; AND2, AO32, AO221, AO332, OR2 and AO21 in the top), with inverters, NAND2 and NOR2 added for general use. The tied inputs stay at 63 or fewer, since the floorplan check bounds every net at 64 pins. The spare flops are SDFHx1, the type that every register of the design is swapped to for scan. Their data, scan input and scan enable are tied low. They are kept off the tree builder's sinks, and once the tree is built each joins the leaf net of ``clk`` with the nearest pin among those that no clock gate lies ahead of. As sinks of the tree builder they drew ten more leaf buffers into the tile, whose clock power then rose by 31 uW (run record of the release 1.3 spare cells). Apart from their clock pins no spare pin toggles.

Clusters stand on a regular grid over the level's rows, each at the centre of its grid cell. The pitch follows from one rule: every register has a cluster within 25 um, in x plus y. A register at the corner of a grid cell is half a pitch away in each direction.

=============== ================= ====== ============= ============== =========================
Level           Rows              Grid   Pitch (um)    Worst distance Spares
=============== ================= ====== ============= ============== =========================
``rename_tile`` 62.64 x 62.64 um  4 x 3  15.66 x 20.88 18.27 um       264, about 1.4% of 18,300
``rename``      279.18 x 50.22 um 12 x 2 23.27 x 25.11 24.19 um       528, about 1.6% of 33,500
=============== ================= ====== ============= ============== =========================

In the tile the rule alone allows a 3 by 3 grid (20.88 um), whose 198 spares are about 1.1% of the placed cells. The 4 by 3 grid brings the share into the middle of the range of 1% to 2%. In the top one row of clusters leaves 25.11 um across the rows alone, so two rows are needed, and two rows of 11 columns reach 25.25 um. Twelve columns place the first and last columns half a pitch (11.63 um) from the spine's ends, where the APB slave and the event registers stand, and every cluster lies inside the spine's rows, clear of the halos along the tiles.

The flow creates the clusters after the scan chains are stitched, right after the first global placement. The detailed placer legalizes them with the rest, and they are then fixed in place, since the repair steps after the tree place cells again and once moved a whole cluster of the tile 16 um. The gates, the buffer, the tie cell and the tie nets are marked so that repair and buffer removal leave them alone. The spare flops stay unmarked, because a marked flop stops the tree builder. After detailed routing, and again after the top's ECO step, the flow counts the spares by name and checks that every spare flop is clocked and tied, and stops otherwise. Instance names begin with ``spare_`` and give the cluster as row and column (``spare_r1c02_NAND2x1_0``).

The project's own checks that count scan flops or registers leave out only a spare flop whose data, scan input and scan enable are all on its cluster's tie net, and report it apart. A spare that a later ECO puts to use therefore joins those checks again. Placed-cell counts are of the design's cells, with the spares counted apart.

Stop on error (release 1.4)
---------------------------

Release 1.4 holds ``dec_ready`` low while ``ERR_OPEN``, ``ERR_RETIRE`` or ``ERR_CREDIT`` is set, as ``HOLD`` does (interface specification, section Stop on error). In ``rename_ingress`` the ``allow`` term of ``dec_ready_q`` gains the three error bits beside ``hold``, and ``rename`` wires ``err_open`` and ``err_retire`` to the ingress. No register is added. The RTL, model and testbench of release 1.3 stay as they are, so that make still builds the 1.3 databases, and the change is a set of patches in ``eco/error_stop`` that make applies to a copy. The copy is synthesized as the reference netlist of the change. Release 1.5 folds the patches into ``rtl/``, ``model/`` and ``tb/`` and builds the function from its sources; the ECO's scripts, configuration and patches stand at commit 9585ee3, where release 1.4 is rebuilt.

The change is made on the routed release 1.3 top by a metal-only ECO from its spare cells, as the layout variant ``error_stop``. The script finds its objects by query: the last stage of the ``hold`` synchronizer, the loads of its output net in the fan-in of ``dec_ready_q``'s data pin, and the three error registers. Every scan flop has only a QN output, so the polarity of each net is read from the netlist: with the core reset's last stage forced, each error register's data pin must read the reset value. All four nets carry the inverse of their bit, so the OR of the four bits, inverted again, is two NAND2 into a NOR2, and the NOR2's output takes the place of the ``hold`` net at the moved load. The gates come from the free spares of the cluster nearest that load. The scan input that the stitch joined to the ``hold`` net stays on it, so the chains shift as before.

================================= ======================================================================
Net or cell                       ECO
================================= ======================================================================
``u_hold_sync._02_`` (inverse     keeps the scan input of ``u_events.vec_retire_count[1]``, loses the
of ``hold``)                      inverter ``u_hold_sync._05_``, which feeds ``dec_ready_q``'s logic
``spare_r1c05_NAND2x1_0``         inverse of ``hold`` and of ``err_credit`` in, ``hold | err_credit`` out
``spare_r1c05_NAND2x1_1``         inverse of ``err_open`` and of ``err_retire`` in, their OR out
``spare_r1c05_NOR2x1_0``          the two ORs in, the new inverse-of-stop net out, to ``u_hold_sync._05_``
================================= ======================================================================

Only the changed nets are routed: the ``hold`` net, the three error nets, the used cluster's tie net and the three new nets. The router makes way for a new wire by moving wires that it has loaded, so the routing runs in a session of its own read from the connected design's DEF, in which every other net is held as a special net with its wires and vias as special shapes. The new wiring is then put into the connected design's DEF, which becomes the variant's database ahead of the flow's final report and GDS. Every instance, fill cell and place, the clock tree, the tile and every pin stay as in release 1.3, and M8, M9, V7 and V8 carry power alone as before. The longest new wire, from ``err_retire`` at the spine's east end, runs 84 um on M4 and M5 and leaves more than 500 ps of slack at the slow corner, so no spare buffer repeats it.

Signal integrity
----------------

Release 1.5 times both levels under the layout tool's coupling model, in which a neighbour that switches puts a late
edge off and hastens an early one (``make check-crosstalk``, the run record of timing under coupling). The model moves data
edges only. Fitted on the baseline tile, it acts on data as if every coupling counted 2.6 to 2.9 times on the late
side and 0.15 to 0.2 times on the early side: the model's worst setup at SS, -161.3 ps, lies between the plain timing
with couplings doubled (-74.8 ps) and tripled (-206.8 ps), and its worst hold at SS, +15.8 ps, between the couplings
halved (+23.6 ps) and left out (+11.2 ps); at FF the same. The check times the clock nets' couplings at twice their
value late and not at all early, a little below that strength.

A port budget counts from the chip's clock at the neighbour, which the reference register stands in for. Its wires lie
in this level, but their couplings are not the neighbour's, and neither level's extraction holds the neighbour's
clock wiring. Under coupling every budget therefore counts from the reference's arrival as the timing without
coupling gives it, late for an input's setup and an output's hold and early for the other two, at each corner, while
every register inside the level keeps its coupled clock: the register that captures an input, the one that launches
an output and both ends of every path between registers. The timer gives no credit for a clock path shared by a
reference pin and a register, with or without coupling, so none is given back. In the tile's own timing the
neighbour is the top, whose clock branch to the tile the top's extraction holds; there the held reference drops a
real move, and flat timing under coupling, where the tile's pins are no ports, stays a target of its own. With the
reference held the tile meets its budgets under coupling (setup +1.9 ps at SS), so no budget moves between the
levels, and flat timing under coupling (setup +3.0 ps at SS) confirms the split as it stands.

Coupled capacitance is most of the wire's: 87% in the tile, 70% at the top, 62 to 68% on the spine buses' nets into
the tiles and 69% on the clock nets. Each clock net's coupling is spread over 130 to 300 neighbours of 0.05 to 0.25 fF,
for the most part crossings on the layers above and below.

Track count
~~~~~~~~~~~

The spine has 27.89 free tracks per um on M4 and M6 (section Spine), 1,431 across its 51.30 um, and its 709 bus wires
take half of them. A wire under a double-spacing rule takes two tracks:

=========================================== ======== ========= ==========
Rule on                                     Wires    Tracks    Share
=========================================== ======== ========= ==========
no bus bit                                  709      709       50%
the 192 map-write and flag-write bits        709      901       63%
all 420 map-write, flag-write, wakeup and    709      1,129     79%
restore bits
=========================================== ======== ========= ==========

The rule on the 192 loop bits (``BUS_NDR_PINS``, ``flow/rename/bus_ndr.tcl``: 1,800 nets from the tiles' pins back
through their buffers) left global routing without overflow, but the global router gave up the rule on 978 nets to
keep it so, and the detailed router wrote 70,687 um of ruled wire of 1,157 nets as taper, without the
rule's spacing, mostly at the pins. The loop bits' coupled share stayed at 61 to 64% (62% without the
rule), since the rule keeps only same-layer neighbours away, and under coupling they came out 7 ps worse than
without it. No bus bit therefore takes a rule, and the count stands at 709 tracks (50%) as in release 1.0. The
wakeup and restore bits would find no tracks for it in any case.

Rules by net class
~~~~~~~~~~~~~~~~~~

================================= ===================================================================================
Net class                         Rule
================================= ===================================================================================
clock nets, both levels           the default rule. Double width cannot be built: on M2 to M6 a via has to be as wide
                                  as the metal above it, so the router writes every wide wire as taper and drops the
                                  rule's spacing with it. Double spacing alone (``CLOCK_NDR=1``,
                                  ``flow/clock_ndr.tcl``) routed, but left the clock nets' coupled share as it was
                                  (tile 76% with the rule, 70% without; top 75% and 67%), so it is off.
map-write and flag-write bits     the default rule; double spacing (``BUS_NDR_PINS``) tried and left off, as above
wakeup, restore and all others    the default rule
every data net                    repair under the coupling model (``COUPLING_AIM``, ``tools/coupling_aim.tcl``): from
                                  global placement on, repairs size and repeat the data for the model's late and early
                                  edges; the layout tool's own buffering against crosstalk stays off
(the top's detailed routing)      runs without the aim, which would lead the dispatch wires off the tiles at their die
                                  pins (101 shorts left on run E2)
hold paths that coupling speeds   in the tile, a hold repair of its own on the routes under coupling, the clock's
up                                share included (``COUPLED_HOLD_MARGIN=5``, ``tools/coupled_hold_repair.tcl``); at
                                  the top, sessions of one corner each on the routed top ahead of the ECO
                                  (``tools/coupled_repair.tcl``): at FF one delay cell per hold end below 0 ps where
                                  the setup paths at SS through its pin leave 2.5 times its delay, at most 200, worst
                                  first, since each costs 0.2 uW and the top's power has no more room; at SS the
                                  cells on setup paths below 0 ps taken out again (run E26: 179 cells)
setup paths at the top, after     at SS, the smallest larger cell of the same kind and threshold that meets 0 ps on the
routing                           three slowest stages of each path under coupling (``COUPLED_SETUP_MARGIN``, run
                                  E26: 161 cells)
setup paths                       every setup repair keeps 40 ps under the model for the clock's share, which the
                                  model leaves out (``SETUP_SLACK_MARGIN=40``, run E8)
scan links at the top             chains reordered once the tree is built, so that a link joins flops of one leaf
                                  where it can (``SCAN_LEAF_ORDER=1``, ``flow/scan_leaf_order.tcl``): links between
                                  leaves 3,905 to 2,054, their hold buffers 2,054 to 654, repair buffers 12,093 to
                                  9,992 (run E13); the tile keeps its stitched chains (run E12)
================================= ===================================================================================

Repeater spacing under coupling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delay of a repeated wire is least at a spacing of sqrt(2 x t / (r c)), with t the repeater's own delay (about
30 ps at SS for a BUFx4), r and c the wire's resistance and capacitance per um (section Repair of the top): 170 um on
M6 and 125 um on M4 with the wire's capacitance as ground. Under coupling the late edge sees c (1 + (m - 1) s), with s
the coupled share and m the factor on the coupling, so the spacing shrinks by 1 / sqrt(1 + (m - 1) s). With the
check's m = 2 on clocks and the spine buses' s of 0.62 to 0.68 that is 0.78 to 0.79: about 133 um on M6 and 98 um on
M4. With the model's fitted m of 2.6 to 2.9 on data it is 0.70 to 0.73: about 120 to 124 um on M6 and 88 to 91 um on
M4. A bit along the whole spine (280 um) thus needs three repeaters on the trunk where the plan had two, and one
driver a tile column. The repair under the model places them; the plan does not place them by hand.

Sizes
-----

=============== ====== ===== ==========================================================
Level           Cells  Flops Main contents
=============== ====== ===== ==========================================================
``rename_tile`` 16,603 1,025 ready table 8,198, map 5,990, lane 2,390
``rename``      22,914 6,344 free-list rings 10,252, retirement map 5,623, egress 3,420
=============== ====== ===== ==========================================================

These are trial synthesis counts before scan, clock tree and repair, which add 10 to 20%. The unique total is 39,500 cells and the placed total 155,700, against the first estimate of 36,000 and 190,000.

RTL freeze
----------

The RTL is frozen at commit 9ea76d7. The routed tile signed off on it without a change to the RTL, and no report of the routed top called for one. Later RTL changes need a reason from a report, a review or a failing test.

The outline at freeze follows from 54% tile utilization with the channels and the spine derived above.

================ ============
Figure           Value
================ ============
width            279.18 um
height           178.74 um
die_area_um2     49,900.6
tile             63.72 um square
================ ============
