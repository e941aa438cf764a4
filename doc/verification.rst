Verification
============

The top-level testbench (``tb/rename_tb.sv``) was written from the interface specification, independently of the RTL. Its reference model (``tb/rename_tb_pkg.sv``) follows the interface cycle by cycle and predicts ``dec_ready`` and every ``dsp_*`` output in every cycle, so the first difference stops the run with the cycle, lane and field. A back-end model presents wakeups on all eight ports, retires in order within a bound and returns credits. The APB master runs on a 10 ns ``apb_pclk`` whose phase is unrelated to ``clk``. The lane tiles are tested where they stand, through the top.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 66 12

   * - Run
     - Contents
     - Cycles
   * - ``test=workload``
     - peak workload: every lane renames predicated ops with all five lookups, all wakeup ports active, retire inside the envelope
     - 2,152
   * - ``test=random +seed=1``
     - random traffic with in-group and cross-group dependencies, partial groups, conditional blocks across groups, ring wraps
     - 4,920
   * - ``test=random +seed=2``
     - as above, another seed
     - 4,974
   * - ``test=flush``
     - ``dec_valid`` held across a flush, back-to-back flushes, a flush in the last beat of a copy, a flush inside a block resumed with a new opener
     - 4,769
   * - ``test=reset``
     - each reset alone in mid-traffic, ``rst_n`` falling between edges, a transfer and an APB access in the first cycle after each reset, the guard window
     - 5,194
   * - ``test=drain``
     - free lists and credits drained with retire and credits stalled
     - 4,841
   * - ``test=envelope``
     - full rate at a 14-cycle retire for integer, vector and three flags writers a group, and the lower rates outside the envelope
     - 4,834
   * - ``test=wakeup``
     - the wakeup window (*p* - 3 to *p*), clear against wakeup, eleven tags a cycle, every flags tag woken on every port
     - 6,252
   * - ``test=apb``
     - CTRL, STATUS, errors, pslverr cases and readout of every map entry
     - 5,521
   * - ``test=free``
     - since release 1.1: FREE after reset, with tags held, and after a flush, a core reset and a drain (the reset counts again), under traffic with flushes (a value that the count held during the access), refused during a core reset and in the guard window after it, served across an APB reset, ``apb_pslverr`` at word 3, table 10, unaligned addresses and on writes, a HOLD write after FREE reads
     - 13,336

The workload prints ``FIGURE ops_per_cycle`` (8.000) and ``FIGURE max_latency_cycles`` (4), which the specification's goals read, and it marks its steady window for the power analysis.

Since release 1.1 ``test=apb`` no longer lists ``0x2200`` among the unnamed addresses that must answer with ``apb_pslverr``, since FREE occupies it. ``0x220c`` and ``0x2400``, which stay unnamed, take its place, and the run is otherwise that of release 1.0.

Releases 1.1 and 1.2
--------------------

Release 1.1 added FREE by a functional ECO and signed it off by a configuration of its own (``rename_free_readout``) on a patched copy of the RTL and testbench (run record of the release 1.1 ECO). In release 1.2 the two patches are applied to ``rtl/`` and ``tb/`` file for file, which then equal the locked sources, and the ECO's configuration left the main line. ``test=free`` is now a run of the top's own design file, so the top's ``bench``, ``coverage``, ``mutants`` and ``gatesim`` checks run it on the RTL and on both netlists of the top, and the reference model answers FREE reads (its unit test ``test_free_register``).

Release 1.4
-----------

Release 1.4 (stop on error) changes the RTL, the model and the testbench by patches in ``eco/error_stop``, which make applies to a copy, so ``tb/`` and ``model/`` stay those of release 1.3. The patched testbench adds ``test=error_stop`` (2,820 cycles). For each error bit it makes the fault and checks the stop at its cycle from the port event (interface specification, section Stop on error): ``ERR_OPEN`` from a nested opener accepted in cycle *a* stops renaming at *a* + 3, ``ERR_RETIRE`` from a retire in the last beat of a copy at *r* + 2, and ``ERR_CREDIT`` from a credit presented at a full count at *c* + 3. During each stop ``dec_ready`` stays low through wakeups, retires, credits and a flush, a lane-map read returns the model's entry, and the group offered in the first cycle that ``dec_ready`` is high again is accepted. The run also makes an excess credit with five groups outstanding, which sets no bit until the last credit of the drain, a fault with ``ERR_CLEAR`` held (no stop), a fault under ``HOLD``, a core reset and an APB reset during a stop, two faults at one edge, and eight resumes, which came 3.3 to 3.5 ``clk`` cycles after the ``apb_pclk`` edge that completed the ``ERR_CLEAR`` write.

Two runs of release 1.3 made a fault and then expected renaming to go on. ``test=apb`` now clears the bits with ``ERR_CLEAR`` before it counts credits with eight groups, and ``test=reset`` makes its excess credit after the traffic that opens a block, so that the core reset still clears an open block with ops in flight. The model's unit tests gain eight cases of the stop, seven of which fail on the 1.3 model.

The release 1.4 configuration (``rename_error_stop``) runs the eleven runs on the patched RTL, on its reference netlist and on the ECO's netlist, with coverage and mutants of the patched RTL. On the 1.3 RTL ``test=error_stop`` stops at the first fault's stop cycle (``dec_ready: expected 0, seen 1``), and so do the two changed runs. Four wrong versions of the stop term were built into copies of the RTL (the polarity of review finding M5, a stop one cycle late, and each of two bits left out), and the run caught each at its stop cycle.

Its weak points: one seed, so the ``apb_pclk`` phase moves little within the run and the resume bound of five cycles is seen only up to 3.5, and the bench model accepts either value of ``dec_ready`` while a CTRL write crosses to ``clk``.

Mutants
-------

The sign-off command's mutation check catches every drawn mutant of the tile and 28 of 30 (19 of 20 in control logic) at the top (commit of the testbench with the flags wakeup sweep). Three mutants of the top survive because no legal input sequence shows them at the ports:

* bit 7 of a flags tag stuck at 0 in the allocation select, since flags tags stop at 71;
* the reset of the flags free list's retire-free counter inverted, since under every legal retire the tags pushed equal the retire head's advance, so the counter holds its reset value;
* the APB map-tile register loaded while a read waits, since the core side reads it only while the request is up, and the request rises at the edge that loads the correct value.

The mutation check of release 1.1 (configuration ``rename_free_readout``, run record of the release 1.1 ECO) drew over the patched RTL and caught 28 of 30, 19 of 20 in control logic. The same three mutants survive, and none in the FREE decode or the count select. Release 1.2's figure is that of the top's configuration on the folded sources (runs/release.rst).

The mutation check of release 1.4 (configuration ``rename_error_stop``) drew over the patched RTL and caught 28 of 30 (one proved equivalent) and 19 of 20 in control logic (three proved equivalent), with lines at 99.3% and branches at 95.8%. The same three mutants survive. The one mutant drawn in the new term (``~err_open`` stuck at 1 in ``allow``) was caught by ``test=error_stop``.

Each was also built into a copy of the RTL, and all nine runs passed on it. That agrees with the reasoning but is not a proof. The retire-free counter is a weakness of the free list's design that these runs show: it carries no information under legal traffic.

Own checks
----------

Besides the sign-off command, ``make checks`` runs the project's own short checks: a scan shift simulation through all 27 chains, a four-state simulation in which no control or dispatch output is unknown after reset, a simulation of two tops whose core resets are released one cycle apart, flat timing across both levels, and the targets that the command does not measure. Each is shown failing once on a bad input in ``tests/cases`` (``make check-faults``).

Release 1.1 ran the same checks on its ECO's database by ``make checks-free-readout``, which left the main line with the ECO.

Release 1.2 adds the table of the top's repair buffers by step and class (``make pnr-buffer-classes``, ``flow/repair_buffers.tcl`` and ``flow/repair_classes.py``), which stops on a row that it cannot classify; ``make repair-classes-fault`` shows it failing on a table with a tile pin that no bus names, and ``make check-faults`` runs that case with the others. The flow's estimate in both modes (``make pnr-top-estimate``), the spine buses' estimate against the routes (``make pnr-top-bus-estimate``) are reports for the run record, not checks; the release 1.2 report of the timing with the layout tool's crosstalk terms (``make pnr-top-crosstalk``) gave way to ``make check-crosstalk`` in release 1.5.

Three checks serve the hand-off. ``make check-views-sdc`` loads each standalone constraint file, one for each mode and corner, in a plain OpenSTA session of that corner, fails on any warning, and compares its worst paths with those of the project's constraints. ``make check-views-timing`` times the views' netlists and parasitics (the top with the tile's Liberty views) in both modes at SS and at FF, one corner to a session, with the hand-off constraints and with the project's constraints through the sign-off helper. It groups the ports by interface prefix (``dec_``, ``dsp_``, ``wk_``, ``rt_`` with ``fl_``, ``apb_``, ``scan_``, ``rst_n`` at the top), inputs and outputs apart, and leaves out the clocks and ``scan_en``, which the mode's case analysis holds. It fails where the worst setup or hold slack of a group differs by more than 1 ps, where a group has no path on either side, or on any error or hand-off warning. The hold of ``rst_n`` in functional mode is false and is listed in the Makefile as a group without a path. ``make ir-maps`` stops on a drop table without its voltage column or without rows. All three are shown failing on bad inputs in ``tests/cases`` by ``make check-faults``. The first two fault targets were run on the clean sign-off's databases, and both faults were caught.

Release 1.3 adds spare cells to both levels (implementation plan, section Spare cells). The four own checks that count scan flops or registers leave out only a spare flop whose data, scan input and scan enable all lie on its cluster's tie net, and print those on a line of their own: the floorplan and scan check, the placed-design check, the scan-chain check and flat timing. The placed-design check now also follows ``scan_en`` through buffers and inverters to every scan enable, and flat timing checks that every other register's scan enable holds the value of ``scan_en`` in each mode, so that a spare put to use fails both. The fault case ``tests/cases/spare_flop_untied.tcl`` puts one spare flop's data on a spare inverter that follows a working flop, and each of the four checks fails on it: the placed-design and floorplan checks in ``make check-cases`` (CI), the scan-chain and flat timing checks in ``make check-scan-spare-fault`` and ``make check-flat-timing-spare-fault`` (``make check-faults``).

``make spare-report`` gives each level's spares by cell, the clusters, their share of the placed cells and the worst distance from a register to its nearest cluster, with the APB and event registers apart, and fails outside the plan's bounds. ``make compare-pins`` compares every pin of the tile's LEF and of the top's DEF, with the outlines, against a reference build named by ``PINS_REFERENCE``. ``make spare-report-fault`` and ``make compare-pins-fault`` show both failing on small inputs in ``tests/cases``. ``make checks`` runs the spare report, and the pin comparison is run by hand against the previous release (runs/release.rst, section Release 1.3).

For release 1.4 the spare report counts a spare as used once an input is off its cluster's tie net or its output has a load, names each used one with its nets, and fails on a used spare that the level's list of used spares (``eco/error_stop/spares_used.txt`` for the ECO) does not name, or on a listed one that is unused. ``make compare-masks`` compares the ECO's GDS with the 1.3 GDS layer by layer and cell by cell, lists the masks whose merged geometry differs, and fails on a changed base layer, a changed layer at or above M8 and V7, or a moved, added or removed cell. ``make drc-eco-region`` cuts both GDS files to every changed metal and via shape with 2 um around it and runs the kit's rule deck on both cuts; a marker of the ECO's cut that the released cut lacks fails, except for the deck's rules that a via be exactly as wide as the metal above (``V2.M3.AUX.2`` and the like), which the router's vias break all over the release and which are counted and listed instead. ``make checks-error-stop`` runs all three on the ECO with the project's other checks, and ``make check-faults`` shows each failing: a used NAND2 that no list names and a list that names an unused one (spare report), a cell moved by one site (mask comparison; an added M3 wire passes with M3 alone listed), and a 12 nm M3 square, below the layer's width and area (region DRC).

Release 1.5 folds the release 1.4 patches into ``rtl/``, ``model/`` and ``tb/``. ``test=error_stop`` runs with the top's ten other runs in its design file, and the top's coverage and mutants ran again on the folded sources (``make function-rename``, commit baa6a4c): lines 99.3%, branches 95.8%, 28 of 30 mutants caught and 19 of 20 in control logic, the same three survivors as in releases 1.3 and 1.4 (section Mutants). No better test was written for them: each is invisible at the ports under legal traffic, for the reasons given there. The mask comparison and the region DRC left the main line with the ECO, and the spare report has no list of used spares, since no spare is used. ``make eqcheck-rename`` is to prove the top's synthesis netlist against its RTL, the tile a black box in both; it ended without an answer in each of its jobs (tools/README.rst, section Equivalence of the top), so it stands open. The sign-off's proofs stand in for it on the tops of runs E8 and E10 (runs/crosstalk.rst): ``equiv`` proved the final netlist's 828 outputs, 6,340 registers (next states, clocks, edges, resets) and 3,672 tile inputs equal to the synthesis netlist, and ``rtl`` proved the same 828, 6,340 and 3,672 equal to the folded RTL, both with ``scan_en`` at 0 and the scan outputs left out, so the synthesis netlist equals the RTL on those points.

``make check-reset-release`` runs ``tb/reset_release_tb.sv``, which holds two instances of the top. The core reset of instance B is released one cycle after that of instance A, so that B's reset synchronizer takes the release one clock edge later, and every other input of B, ``apb_pclk`` included, is that of A one ``clk`` period later. The stimulus is ordinary traffic: groups from decode, wakeups and retires of the groups that A presents, credits, two flushes, and APB accesses to CTRL, STATUS, FREE, the maps and an unnamed address. Between clock edges every output of B must equal that of A one cycle earlier, in every cycle of the run, of which 700 follow the release. The run also fails unless A presents at least 300 groups, its outputs change in at least 300 cycles and eight APB accesses complete, so that the comparison is not vacuous. It passed with 444 groups, outputs that changed in 530 cycles and 12 accesses, and it passes in Verilator as well. It shows that a release which the synchronizer takes one edge late moves the whole unit by one cycle and changes nothing else, which is the reason given for the removal exception at the synchronizer's set pins in the shift-mode constraints. ``make check-reset-release-fault`` compares the same run at a distance of two cycles, and it fails at the first change of ``dec_ready`` after the release.

``make check-crosstalk`` times both routed levels and the flat block under the layout tool's coupling model (implementation plan, section Signal integrity; runs/crosstalk.rst). It fails below its targets, on a level whose coupled capacitance reads zero, where no slack moves between the timing without and with coupling, where a side of the worst register path moves against the direction that the analysis asks, and where the flat session lacks any level's capacitance. ``make check-crosstalk-fault`` times the tile on a copy of its extraction whose couplings are all written as ground (``tests/cases/spef_grounded.py``), and the check fails on the tile's zero coupled capacitance. Every port budget counts from the reference's arrival without coupling: the check writes each budget as a number, fails unless every port's worst slack is the same with the pin and with the number, prints the reference's arrival in both timings and fails where it moves by more than 0.1 ps, and fails where a port path with no coupled net (its own register's clock and its data read without coupling, every other clock coupled) changes slack by more than 0.1 ps. ``make check-crosstalk-reference-fault`` leaves the reference to move with its own clock wires, and the check fails on both. ``make check-coupled-ends`` lists the hold ends below 0 ps that the top's repairs under coupling see, one corner a session, and fails unless they are the check's ends at the same corner, functional and shift mode together, with every common end's slack within 0.5 ps; its fault case adds one end. ``make level-coupling`` measures the coupling between the levels that neither extraction sees; it is a report, not a check.

From commit 640d71c the top's scan chains are reordered once the clock tree is built (``SCAN_LEAF_ORDER``,
``flow/scan_leaf_order.tcl``): each chain keeps its flops, ports, length and last flop, and only the order inside
changes. ``make check-scan`` traces the chains from the routed netlist and shifts them in simulation, so it judges
the new order without being told it: on run E13 it traced 27 chains of 61 to 628 flops, 14,536 in all, and each
shifted as traced. The sign-off's ``equiv`` and ``rtl`` proofs hold ``scan_en`` at 0, so they see no scan link.
``make check-faults`` on run E13 with commit 10b458f caught all 21 faults in 88 seconds.
