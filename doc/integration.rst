Integration notes
=================

The rename unit is delivered as one hard block, ``rename``, with its eight lane tiles (``rename_tile``) placed inside it. Chip integration sees only the top's pins, its power bumps and its hand-off views. Port behaviour is given in the interface specification. The figures below are those of release 1.0, from the clean sign-off run (run record Clean sign-off of both levels) and the tile's drop at each column (run record Tile drop at each tile column).

Outline and pins
----------------

The block is a rectangle of 279.18 um by 178.74 um (49,900.6 um²) with the lane tiles in two rows of four and the top logic in a horizontal spine between them. Pins are grouped by interface on the edge that faces their neighbour. Signal pins are on M4 and M6 on the east and west edges and on M7 on the north and south edges, and no signal uses M8 or M9.

========== ======================= ================================================ ===== ===========================
Edge       Interface               Ports                                            Pins  Where
========== ======================= ================================================ ===== ===========================
north      decode                  ``dec_*``                                        458   over the north tile row
south      dispatch                ``dsp_*``, including the ``dsp_credit`` input    794   over the south tile row
east       wakeup                  ``wk_*``                                         152   within the spine's height
east       retire and flush        ``rt_*``, ``fl_valid``                           329   within the spine's height
west       APB                     ``apb_*``                                        87    within the spine's height
west       scan                    ``scan_en``, ``scan_in``, ``scan_out``           55    within the spine's height
southwest  clock and reset         ``clk``, ``rst_n``                               2     south edge, column 0
========== ======================= ================================================ ===== ===========================

Each lane's decode and dispatch pins lie over the tile column of that lane, lanes *c* and *c* + 4 together.

Timing budgets
--------------

Budgets count from the mean clock arrival at the block's registers, in both modes. Every input is registered in the spine and every output comes from a register, through a port buffer. The driver assumed at every input is ``BUFx4f_ASAP7_75t_R`` and the load at every output 4 fF. Minimum input and output delays are 0.

========================================= =========== ============ ===============
Interface                                 Input delay Output delay Clock
========================================= =========== ============ ===============
decode (``dec_*``)                        445 ps      555 ps       ``clk``
dispatch (``dsp_*``)                      555 ps      555 ps       ``clk``
wakeup (``wk_*``)                         610 ps                   ``clk``
retire and flush (``rt_*``, ``fl_valid``) 500 ps                   ``clk``
APB (``apb_*``)                           4 ns        4 ns         ``apb_pclk``
scan chains 0 to 25, functional mode      445 ps      555 ps       ``clk``
scan chain 26, functional mode            4 ns        4 ns         ``apb_pclk``
every port, shift mode                    4 ns        4 ns         both at 100 MHz
========================================= =========== ============ ===============

``rst_n`` is bounded to one core period of wire and gating delay, since it is released through a synchronizer. The period is 1,111 ps with 30 ps of setup and 10 ps of hold uncertainty and a 5% derate on cells and wires, at the slow (SS, maximum RC) and fast (FF, minimum RC) corners.

The reference of every budget is the clock pin of one register, the one whose arrival lies nearest the mean of its clock's registers. The sign-off times each corner in a session of its own and picks the register there, so the reference differs by corner, and at the top's core clock it arrives about 115 ps later at SS than at FF. The hand-off constraints therefore carry the reference as numbers, not as a pin: there is one file for each mode and corner, which sets the reference's early and late arrival at that corner, and every budget adds them to an input delay and takes them off an output delay. Setup counts from the late arrival and hold from the early one, as OpenSTA does with a reference pin. No register is named, so the files depend neither on a spare flop, which a metal-only ECO may use or reconnect, nor on any other single register, and a file is valid at its own corner only. The arrivals of the release 1.5 build, timed on the views' netlists and parasitics, are given below in ps.

=============== ===== ============ =============== ===============
Level           Mode  Clock        SS, early/late  FF, early/late
=============== ===== ============ =============== ===============
``rename``      func  ``clk``      268.53 / 314.81 171.89 / 200.57
``rename``      shift ``clk``      269.01 / 315.10 175.94 / 204.04
``rename``      both  ``apb_pclk`` 41.83 / 50.39   27.48 / 32.46
``rename_tile`` func  ``clk``      127.78 / 157.15 74.32 / 87.61
``rename_tile`` shift ``clk``      127.82 / 153.62 74.13 / 87.90
=============== ===== ============ =============== ===============

The budgets are timed under coupling too (implementation plan, section Signal integrity), counted from these
arrivals as the timing without coupling gives them. The coupling of the chip's own clock wiring between this block and
its neighbours, which neither this block's extraction nor the neighbour's holds, belongs to the chip's clock budget
between blocks, not to these port budgets.

Clock
-----

The core clock ``clk`` enters at the southwest corner and reaches the registers of the top and of all eight tiles through one tree. The tiles' clock pins are balanced by the latency of the tile's timing view. ``apb_pclk`` enters on the west edge and clocks the APB slave and the readout's synchronizers only. The two clocks are asynchronous, and every crossing between them is a two-flop synchronizer or is qualified by one (the plan, section Clocks, resets and modes).

======================================= ================= =================
Figure, flat timing with derates        Slow corner       Fast corner
======================================= ================= =================
insertion delay, ``clk`` to registers   297.6 to 328.2 ps 187.0 to 208.8 ps
skew, spread of the late arrivals       30.6 ps           21.9 ps
======================================= ================= =================

The target is an insertion delay of at most 600 ps and a skew of at most 100 ps. A chip clock tree that balances decode and dispatch against this block should aim at the block's mean arrival, which the hand-off constraints carry as the reference arrival of each port budget.

Resets
------

``rst_n`` and ``apb_presetn`` may be asserted at any time and are released synchronously inside. Both clocks must run during a reset, and each reset must stay low for at least four ``apb_pclk`` periods. After ``rst_n`` rises, the back end must present no wakeup, retire, flush or credit until ``dec_ready`` has risen, which is within 8 cycles. An APB reset alone does not stop renaming. A map readout whose access phase starts less than 40 ns after ``rst_n`` rises ends with ``apb_pslverr`` where ``apb_presetn`` rose at least 20 ns earlier. After a power-on that releases both resets together it may end either way until 80 ns.

Operating envelope
------------------

The unit sustains a group of eight ops a cycle (7.2 G ops/s) while every group presented on ``dsp_*`` in cycle *p* retires by cycle *p* + 14, dispatch returns each credit within three cycles, and at most three ops of a group write the flags. The envelope holds for ``NUM_INT_PREGS`` of 192, the value built, and would shrink to a 10-cycle retire at 160. Outside the envelope ``dec_ready`` falls and the rate drops, without error. The interface specification, section Dispatch credits, gives the exact rule.

Power
-----

VDD and VSS enter from a 6 x 4 bump array at a 50 um pitch, in a checkerboard, on M9. M9 fingers under the bump columns and M8 fingers under the bump rows feed M7 straps at a 5.4 um pitch over the whole die. The M7 straps connect down to the spine's M6, M5 and rails, and to each tile's M6 power pins at every crossing. The power grid definition gives every layer's width, pitch and offset, the via stacks and the bump places.

=========================================== ================== ==================
Figure (workload in its steady window, TT)  VDD                VSS
=========================================== ================== ==================
static drop, top, tiles' currents included  1.123% (7.86 mV)   0.961% (6.73 mV)
static drop inside a tile, worst column     0.312% (2.18 mV)   0.264% (1.85 mV)
both levels at 1.25 times workload power    1.793%             1.531%
=========================================== ================== ==================

The limit is 3% per rail at 1.25 times the peak-workload power, shared as 0.6% inside a tile and 1.8% in the top. The workload's power is 55.3 mW for the block, of which 34.5 mW are the eight tiles (4.32 mW each). The table and these figures are those of release 1.0. On the release 1.5 build the workload's power is 57.58 mW, of which 38.94 mW are the eight tiles (4.87 mW each); the sign-off's static drop on the worst rail is 1.011% at the top and 0.278% in the tile, and both levels summed at 1.25 times that power give 1.611% (``make check-ir``).

Test
----

``scan_en`` high selects shift mode at 100 MHz on both clocks. The block has 27 chains: ``scan_in[2t]`` and ``scan_in[2t+1]`` run through tile *t*, chains 16 to 25 through the top's core-clock registers, and chain 26 through the ``apb_pclk`` registers. Every chain is shorter than 700 flops. ASAP7's scan flop has an inverted output only, so a chain inverts data at each flop, and the expected pattern at ``scan_out`` follows from the chain's length. Clock gates open while ``scan_en`` is high.

Hand-off views
--------------

``make views`` writes the views of both levels from the signed-off databases into ``build/views/``. Since release 1.2 the top's views carry the 1.1 function (section Releases 1.1 to 1.3).

============================== =========================================================================
File                           Contents
============================== =========================================================================
``rename.gds``                 the top, the tiles' layout included
``rename.lef``                 the top's abstract: outline, pins, M8 and M9 power, obstructions
``rename_slow.lib``            timing view at SS, written in a session with only that corner loaded
``rename_fast.lib``            timing view at FF, likewise
``rename.v``, ``rename.spef``  the top's netlist and parasitics, tiles as instances
``rename_func_slow.sdc``       functional mode at SS, standalone
``rename_func_fast.sdc``       functional mode at FF, likewise
``rename_shift_slow.sdc``      shift mode at SS, likewise
``rename_shift_fast.sdc``      shift mode at FF, likewise
``rename_tile.*``              the same views of the tile
``*_spares.csv``               since release 1.3: each level's spare cells (instance, cell, place, orientation)
============================== =========================================================================

The mode constraints of the project set their budgets against the built tree through the sign-off command's helper. The handed-over files have the reference's arrival written out for each clock, mode and corner (section Timing budgets), propagate the clocks themselves, and need nothing but OpenSTA. Each loads with no warning and times the same worst paths as the project's constraints in a session of its corner (``make check-views-sdc``), and the worst slack of every port group, by interface, direction and check, is within 1 ps of the sign-off's (``make check-views-timing``). Each timing view was written without the input driving cell, which would otherwise add the clock pin's driver to every arc.

Releases 1.1 to 1.3
-------------------

Release 1.1 adds one software-visible register, FREE, which returns the free counts of the integer, vector and flags lists at ``0x2200`` + 4 *c* (interface specification, section APB registers). A FREE read behaves as a map read, with the same wait states and the same outcomes around each reset (section Resets above). A release 1.0 block answers every FREE read with ``apb_pslverr``, so software can tell the two releases apart with one read.

Release 1.1 added the register by a functional ECO on the routed top of release 1.0, which left the ports, the pins and their order, the outline, the clock tree and the scan chains as they were. Its views were written as ``rename_free_readout.*`` beside those of 1.0 by the ``make views`` of commit d2b9678, with the module, LEF macro and Liberty cell named ``rename`` in both.

Release 1.2 builds the same function from its sources, and ``make views`` writes one top, ``rename.*``, with that function. The tile's views are those of release 1.0. The port budgets, the clock and reset rules, the operating envelope and the test description above hold for all three releases.

What release 1.2 changes for the chip: nothing at the pins, their order or their layers, the outline, the bumps or the clock entry. The top's layout is new: it was built again with fewer repair buffers (run record of the release 1.2 recovery), so the top's GDS, LEF obstructions, netlist, parasitics and timing views are new files, and a chip that used the 1.1 views takes the 1.2 set whole. The top's own power at the peak workload is 17.15 mW (1.1: about 20.8 mW), so the block's total is 51.68 mW, and the static drop and the figures of the tables above are those of the release record's section Release 1.2. The layout tool's buffering against crosstalk into and over the tiles is off in 1.2; crosstalk is neither specified nor analysed by the sign-off, and by the tool's own model the worst setup path reads 59 ps worse than in a top built with it (-180.8 against -121.8 ps) (run record, section Crosstalk). A chip-level crosstalk analysis should include the top's spine buses.

Release 1.3 adds spare cells for metal-only ECOs to both levels, with the 1.2 function (implementation plan, section Spare cells). What it changes for the chip: nothing at the pins, their order or their layers, the outlines, the bumps or the clock entry; every pin of the tile's LEF and of the top's DEF, with both outlines, was compared with the release 1.2 build and none moved. Both levels' layouts are new, so the tile's views are new for the first time since release 1.0, and a chip that used the 1.2 views takes the 1.3 set whole. ``make views`` also writes ``rename_tile_spares.csv`` and ``rename_spares.csv``, one row a spare cell with its instance, cell, place and orientation, from the routed layouts. A later fix made from these cells changes metal and via layers only, so every instance, cell, place and orientation of the 1.3 base layers must stay as released. The figures here are those of the release run of commit 644c392. The spares draw leakage and the spare flops' clock pins only: the tile's power at the peak workload is 4.351 mW (1.2: 4.317 mW), the top's own 17.15 mW (17.15 mW), and the block's 51.96 mW (51.68 mW). The static drop and the other figures of 1.3 are those of the release record's section Release 1.3. Crosstalk stays open as for 1.2.

Release 1.4
-----------

Release 1.4 holds ``dec_ready`` low while ``ERR_OPEN``, ``ERR_RETIRE`` or ``ERR_CREDIT`` is set, until software clears the bit with ``ERR_CLEAR`` (interface specification, section Stop on error). The lane maps therefore keep the state at the fault, and software can read them before renaming goes on. A 1.3 block records the same bits but renames on. ``dec_ready`` rises again at most five ``clk`` cycles after the ``apb_pclk`` edge that completes the ``ERR_CLEAR`` write; while ``ERR_CLEAR`` is held set, no fault stops renaming. The stop adds no cycle of latency to any other path: ``dec_ready`` is still the output of the register ``dec_ready_q``, and its port budget is as in 1.3.

The change is a metal-only ECO of the routed 1.3 top (implementation plan, section Stop on error). What it changes for the chip:

- Masks: M2, M3, M4, M5 and M6 and the vias V1 to V5 are made again. M1, every base layer, M7 to M9 and V6 to V8 are those of release 1.3 (``make compare-masks``, run record of the release 1.4 ECO).
- Nothing at the pins, their order or their layers, the outline, the bumps, the clock entry or the clock tree. The lane tile and its views are those of release 1.3: LEF, Liberty, netlist and parasitics byte for byte, the GDS apart from its time stamps, and the spare list with two new columns. The top's LEF and timing views are those of 1.3, since no port and no path through a port changes; the ECO's own LEF and Liberty, written again, differ only in the order of the supply pins and in the fifth digit of some table values.
- The top's GDS, DEF, netlist, parasitics and mode constraints are new, in ``build/views/error_stop`` (``rename.*``). The module, the LEF macro and the Liberty cell are still named ``rename``.
- Three spare cells of cluster ``r1c05`` are used. ``rename_spares.csv`` gains the columns ``state`` and ``function``: 525 spares are ``unused`` and free for a later ECO, and the three ``used`` ones give their input and output nets. A later ECO takes only ``unused`` spares.

Timing, power and drop are those of release 1.3 within the figures' last digit: setup +33.6 ps at SS, hold +8.3 ps at FF, the top's own power 17.15 mW at the peak workload (runs/final_reports.rst, section Release 1.4: the ECO top). Crosstalk stays open as for 1.2.

Release 1.5
-----------

Release 1.5 builds both levels again from sources with the function of release 1.4 and times them under the layout
tool's coupling model (implementation plan, section Signal integrity; runs/crosstalk.rst). Its figures are those of
the 1.5 build, ``make signoff`` of commit 640d71c on a fresh clone (runs/release.rst, section Release 1.5). For the chip:

- Function: that of release 1.4, now from ``rtl/`` itself; the top's and the tile's ports, their order, layers and
  places and both outlines are those of release 1.3 (``make compare-pins`` of the 1.5 build against the release 1.3
  build: 516 tile pins and 1,879 top pins, outlines equal). Both levels are placed and routed again, so every mask
  changes and the views of releases 1.3 and 1.4 do not apply to a 1.5 build; ``make views`` writes the 1.5 set.
- Scan: 27 chains with the ports, lengths (61 to 628 flops, 14,536 in all) and last flops of release 1.3, but the
  order of the flops inside the top's eleven own chains now follows the clock tree's leaves (``SCAN_LEAF_ORDER``), so
  test patterns must be generated from the 1.5 netlist; the tiles' chains are as stitched.
- Spares: 264 in the tile and 528 in the top, in 12 and 24 clusters, worst reach 17.63 and 23.95 um, all unused;
  the 1.4 ECO's three used spares are ordinary logic again in a 1.5 build.
- Timing without coupling: setup +77.9 ps in the tile, +92.6 ps at the top and +91.5 ps flat at SS, hold +14.1,
  +10.4 and +10.4 ps at FF in both modes; the top's worst clock slew at TT is 26.7 ps, insertion 330.1 ps and skew
  29.2 ps.
- Crosstalk: the repairs of both levels aim at the layout tool's coupling model, and the tile repairs hold on its
  routes under coupling. Neither level meets setup under that model, nor the top hold (setup tile -77.4, top -46.9,
  flat -25.4 ps; hold at FF +0.0, -40.2 and -35.8 ps), so a chip-level signal-integrity analysis should take the
  block's figures as open; the top's input ports are the worst class, through the clock's spread between their
  budgets' reference register and the capturing registers. Coupling between the top's wires
  and the tiles (the top's M7 over the tiles, the top's M4 and M6 beside the tiles' spine edges) is extracted by
  neither level and is unchecked.
- Power at the peak workload rises with the repairs under the model: tile 4.87 mW against 4.351 in 1.4, the top's
  own 18.64 mW against 17.15, the block 57.58 mW against 51.96. Static drop 1.611% on the worst rail with tile and
  top summed at 1.25 times that power (limit 3%).
