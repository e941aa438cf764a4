Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, and again after the changes that a second reading of the plan called for (wider wakeup ports, larger vector and flags register files, the APB reset rule and the grid split). Each reviewer worked concrete cases through the plan and reported only faults that could be shown. Every finding below was fixed in the plan or in the interface specification, or is answered in the last column. Bench runs are named by their plusargs (``test=flush`` and so on).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - A wakeup in cycle *p* - 1 was seen by no stage of rename, so a dispatch that snoops only from *p* never wakes the op.
     - The interface states that ready bits cover wakeups up to *p* - 2 and that dispatch applies *p* - 1 and *p*.
     - ``test=wakeup`` (wakeups in *p* - 3 to *p* for one source), every run checks every ready bit
   * - R2
     - serious
     - ``dec_ready`` taken from register state admits a group onto live tags with 16 free, and a ninth group against eight credits.
     - ``dec_ready`` is computed from next-state values, counting the group accepted in the same cycle.
     - ``test=drain`` (free lists and credits drained, retire and credits stalled)
   * - R3
     - serious
     - Every op writing the flags needs more flags tags than exist at a short back end, so the rate falls.
     - The envelope is stated (three flags writers a group, retire by *p* + 14); outside it ``dec_ready`` falls without error.
     - ``test=envelope`` (all-flag-writer streams at the lower rate)
   * - R4
     - minor
     - A 63-slot flags ring puts two window reads in one bank at the wrap.
     - Every ring length is a multiple of eight (72 flags slots).
     - ``test=random``, ``test=drain`` (each ring wraps several times)
   * - R5
     - serious
     - A group accepted in *f* + 1 after a flush in *f* is renamed against a map still being copied.
     - The raw flush input forces the next ``dec_ready`` low, and it stays low through the copy.
     - ``test=flush`` (``dec_valid`` held across a flush, back-to-back flushes, flush in the last beat)
   * - R6
     - serious
     - Tiles leaving reset after the top erase the first accepted group.
     - The ingress leaves reset from the last stage of the tiles' reset pipeline.
     - ``test=reset`` (group offered in the first cycle ``dec_ready`` is high)
   * - R7
     - serious
     - A flush inside a conditional block leaves the refetched ops unpredicated.
     - Decode resumes a cut block with a new opener carrying the remaining condition and mask.
     - ``test=flush`` (flush inside a block, resumed)
   * - R8
     - serious
     - With ``scan_en`` held high in the flow, clock gates pass no edge and gated registers go untimed in shift.
     - The flow's constraints leave ``scan_en`` free, and sign-off's modes set it by case analysis.
     - Flow SDCs; shift hold at the fast corner after the tree, +7.3 ps in the tile and +9.3 ps in the top (runs/clock_trees.rst)
   * - R9
     - minor
     - ``dec_ready`` and ``dsp_valid`` stay high until the first edge after ``rst_n`` falls.
     - Both are gated by the asynchronously asserted reset.
     - ``test=reset`` (``rst_n`` falls between edges)
   * - R10
     - minor
     - An APB access just after a core reset races the synchronized reset status.
     - A map read whose access phase starts within three ``apb_pclk`` cycles after the synchronized core reset ends completes with ``apb_pslverr``, unless the APB reset is released by its synchronizer no earlier than that, as after a power-on that releases both resets together.
     - ``test=reset``, ``test=apb``
   * - R11
     - serious
     - Counting writers in cycle 1 puts the map-update loop about 100 ps over the period.
     - Counts are taken ahead of IN on the decode path. The delayed ready clear is kept as a fallback.
     - Placed timing of both levels, worst loop path +79 ps at the top and +78 ps in the tile (doc/plan.rst), routed tile +40.9 ps
   * - R12
     - serious
     - About 690 signals run along the spine, more than a 36 um spine can carry after the grid.
     - The restore copy takes eight beats on 76 wires and the spine is sized from the full bus list.
     - Floorplan derivation in the plan; the top's global route ends with 3 overflowed tracks and the detailed route with 2 markers at the southwest corner (runs/top_dispatch_pins.rst)
   * - R13
     - serious
     - Port buffers in rows along the die edges have no rails or taps.
     - No standard-cell rows outside the spine; port buffers sit in the spine.
     - CI's floorplan check and sign-off's grid check
   * - R14
     - minor
     - The top's logic was estimated at 14,000 cells against about 18,500.
     - The retire port carries old tags, so the retirement map needs no read port beyond the copy. The estimate is corrected to the count.
     - Trial synthesis by unit (runs/trial_synthesis.rst)
   * - R15
     - minor
     - Insertion delay from the corner was about 545 ps against 600.
     - A shallow tile tree, an SLVT tree at the top and a Vt ECO on the tiles' leaf clock buffers. The hand-built feed was tried and dropped, since it added 60 ps.
     - Flat timing of the routed levels: at most 336 ps insertion and 78 ps skew at the slow corner (runs/top_clock_tree.rst)

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R16
     - serious
     - Eight wakeup ports of one tag each cannot wake the eleven tags a cycle that ops writing a register and the flags take.
     - Each wakeup port carries a register wakeup and a flags wakeup.
     - ``test=wakeup`` (eleven tags a cycle sustained)
   * - R17
     - serious
     - With 64 flags and 128 vector registers the envelope fails. Three flags writers a group stall at cycle 17, vector writers at 12.
     - Vector registers raised to 192 and flags registers to 72.
     - ``test=envelope`` (integer, vector and three flags writers a group at a 14-cycle retire), ``model/envelope.py``
   * - R18
     - serious
     - The drop along the tile's M6 straps, fed only at the top's M7 crossings, was counted at neither level.
     - The tile's IR sources are placed only where the top's M7 straps cross its M6 straps, at the worst column offset.
     - Tile sign-off with sources at the crossings: 0.30% on VDD, 0.25% on VSS (runs/signoff_tile.rst)
   * - R19
     - serious
     - An APB access in its access phase when the APB reset ends is lost or hangs.
     - ``apb_pready`` is low through the APB reset, and an access already in its access phase is then served without a new setup.
     - ``test=reset`` (access phase across the release)

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R20
     - serious
     - At 160 integer tags the envelope shrinks to 10 cycles, and the sizing rule would pick 160.
     - ``NUM_INT_PREGS`` is held at 192, the smallest value that keeps the envelope. The cell estimate is corrected instead.
     - runs/trial_synthesis.rst, ``model/envelope.py``
   * - R21
     - serious
     - Map readout words of 65 entries in 256-byte windows overlap, so no flags entry can be read.
     - A 512-byte window per map.
     - ``test=apb`` (all 65 entries of every map)
   * - R22
     - serious
     - A group accepted in the flush cycle could keep its pops and its block step, leaking tags and leaving a block open.
     - Head reset and block clear take precedence over that group's pops and block step.
     - ``test=flush`` (flush with ``dec_valid`` high)
   * - R23
     - minor
     - The plan's sizes and floorplan figures predate the wider wakeup bus and the larger ready table.
     - Floorplan and sizes derived again from trial synthesis.
     - The plan, floorplan derivation
   * - R24
     - minor
     - The delayed ready clear, if used, would not match the interface for a wakeup in cycle *a* + 1.
     - The fallback is not built. If it is ever needed, a wakeup presented in *a* + 1 must override the delayed clear.
     - None needed while the direct clear meets timing
   * - R25
     - minor
     - A core reset shorter than two ``apb_pclk`` periods is missed by the APB side, so a map read returns stale data.
     - Both resets are held low for at least four ``apb_pclk`` periods.
     - ``test=reset``

The same review listed fifteen places where the interface could be read two ways (the first cycle ``dec_ready`` may rise after a copy, the flags writer limit, the retire and credit bounds of the envelope, credit saturation, back-to-back flushes, the end of a core reset at the ports, reads near a core reset, ``HOLD`` timing, the free count's timing, APB completion around its reset). Each is now settled in the interface specification.

Review of release 1.1
---------------------

The release 1.1 section of the plan (free-list readout by functional ECO) was reviewed once, from the requirements, the whole plan and the released RTL, testbench and run records, by working cases through it. Each finding was checked against the released files and fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - E1
     - serious
     - ``test=apb`` of release 1.0 reads ``0x2200`` as an unnamed address and expects ``apb_pslverr``. The patched RTL returns the integer free count there, so ``bench`` fails on the RTL and ``gatesim`` on both netlists.
     - The testbench patch lists ``0x220c`` and ``0x2400`` in place of ``0x2200``, both still unnamed, and the interface's register table gains FREE.
     - ``test=apb`` and ``test=free`` on the patched RTL and on the ECO's netlists, in the ``bench`` and ``gatesim`` checks of ``rename_free_readout``: both pass, every run on the RTL and from four starts on each netlist (run record of the release 1.1 ECO)
   * - E2
     - serious
     - Taking the whole select cone of ``map_data`` from the reference netlist drops the repair of the far-tile readout path (``u_readout.ro_index`` through a far tile's ``ro_data`` to ``u_readout.map_data``), which was -195 ps at placement and cannot be repaired the same way with every start cell fixed.
     - The eight tile terms keep their 1.0 cells. The count enters on the branch that tables 8 and 9 share, chosen by ``tile[0]``.
     - The ECO's run record, with SS slack before and after the ECO of the far-tile and retirement-map readout paths, the count paths and ``dec_ready``, and the ``slack`` check of ``rename_free_readout``: the far tile's path moved from +102.7 to +102.5 ps, the retirement map's from +77.8 to +36.7 ps, the count paths have +408.3 ps, and ``slack`` passes at +40.8 ps setup and +9.1 ps hold (run record of the release 1.1 ECO)
   * - E3
     - minor
     - Removing every cell of a changed cone also removes the CTRL address compare, which still enables ``hold`` and ``err_clear`` and feeds ``prdata_q``, and leaves them undriven.
     - Only cells whose every load lies inside a changed cone are removed. The cones are found by comparing the 1.0 netlist with the reference netlist by register and port names.
     - The ``structure`` and ``equiv`` checks of ``rename_free_readout`` and a CTRL write of HOLD in ``test=free``: all pass; 36 cells of the 1.0 cones are removed and the CTRL compare stays (run record of the release 1.1 ECO)
   * - E4
     - minor
     - Every empty site of the start database holds fill, so no new cell can be placed with the start cells fixed, and repair after routing leaves its new buffers unrouted.
     - Fill is removed where the new cells go, and the changed paths are repaired on estimated parasitics before the incremental route. Refill, extraction and timing follow.
     - The ``routing``, ``placement`` and ``frozen`` checks of ``rename_free_readout``, with ``cells_moved`` at most 0: all pass with 147 cells added, 36 removed, none moved and 433 nets rerouted; the first sign-off found one start cell moved by repair, which the ECO now locks (run record of the release 1.1 ECO)

Review of the release 1.1 plan as built
---------------------------------------

The ECO departs from the release 1.1 plan in its cells: each count bit is taken through an inverter rather than a buffer, since the count registers hold their values on QN, ``tile[0]`` and ``ro_index[1:0]`` are taken from their buffer trees near the select, and the select is an AO222 and an AO21 a bit at the retirement map. The plan with these changes was reviewed once more, from the requirements and the changed plan alone, by working cases through it. The reviewer found the function and its timing sound and raised the rows below. Each was checked against what was built.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Answer
     - Test or run
   * - F1
     - serious
     - The removal of cells could take a hold buffer or scan mux on a changed register's scan path, since the diff sees a netlist without scan, and equivalence runs with ``scan_en`` at 0.
     - The ECO takes only the ``D`` pins of the changed registers off their cones, and removes a cell only when its output has lost every load. Cells on ``SI`` and ``SE`` nets keep their loads and stay. None of the changed registers has an asynchronous reset.
     - ``make checks-free-readout``: scan shift through all 27 chains of the ECO database, 14,536 flops as in 1.0.
   * - F2
     - minor
     - If the 1.0 netlist folded the tile terms into the retirement map's decode, tables 1, 3, 5 and 7 would read the entry ORed with a count under ``tile[0]`` alone.
     - The final netlist is proved equal to the reference netlist of the patched RTL, in which the tile terms override the shared branch, so any such folding would fail the proof.
     - ``equiv`` of ``rename_free_readout``: 6,340 registers' next states proved. ``gatesim`` of ``test=apb`` on the final netlist.
   * - F3
     - minor
     - A range check would pass a value mixed from two counts of the access window (143 from 159 and 130).
     - ``test=free`` already requires the value read to equal a count that the model held in one cycle of the window.
     - ``bench`` and ``gatesim`` of ``rename_free_readout``.
   * - F4
     - minor
     - A FREE read waiting when a core reset, or an APB reset alone, is asserted is not tested.
     - ``test=free`` covers a read waiting when ``rst_n`` falls and a read in its access phase across an APB reset.
     - ``bench`` and ``gatesim`` of ``rename_free_readout``.
   * - F5
     - minor
     - Hold buffers of the 1.0 cones go with them, and repair with a hold margin of 0 on estimates leaves no check of the new paths' hold after extraction.
     - The sign-off times hold at FF on the extracted database. After extraction the copied APB cones keep +10.8 ps at FF (1.0: +15.9 ps) and the count paths +56.6 ps or more.
     - ``slack`` of ``rename_free_readout`` (+9.1 ps, a 1.0 scan link) and the hold columns of the ECO's run record.
   * - F6
     - minor
     - Equivalence with the reference netlist cannot see a fault in the patch itself or a change of 1.0 behaviour written into it.
     - The diff step lists the registers whose next state the patch changes, and only the 23 of the FREE decode and the readout differ. ``test=apb`` and ``test=free`` run on the patched RTL and both netlists.
     - ECO run record (diff), ``bench`` and ``gatesim`` of ``rename_free_readout``.
   * - F7
     - note
     - The FREE row does not say what bits 31 to 8 hold.
     - The MAP and FREE rows of the interface now say that the other bits read 0.
     - ``test=free`` checks bits 31 to 8.

The reviewer's open questions were answered from the build: the flags count register is 9 bits wide like the others, every count bit is on a QN output (the equivalence proof covers the polarity), each tap net is reached from its register through buffers and inverters only, and ``map_entry`` and ``map_tile`` have no clock gate. The counts' own update paths lost 9.7 ps to the added pins and keep +280.9 ps (run record of the release 1.1 ECO).

Review of release 1.2
---------------------

The release 1.2 section of the plan (power and area recovery of the top, on the 1.1 function) was reviewed from the requirements and the plan, and raised rows P1 to P5. Each row's test or run is below; the figures are those of the release run (runs/release.rst, section Release 1.2) unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - P1
     - minor
     - The plan's tag table gave 128 vector and 64 flags tags (rings of 96 and 64), so a check written from it expects FREE to read 96 and 63 after reset, where the built design and the 1.1 testbench give 160 and 71.
     - The implementation plan's table (section Registers and tags) gives 192, 192 and 72 tags with rings of 160, 160 and 72, and the interface gives 160, 160 and 71 after reset. The reference model's unit test ``test_free_register`` reads 160, 160 and 71.
     - ``test=free`` on the folded RTL and on both netlists: sign-off ``bench`` and ``gatesim`` of ``rename`` pass (14 of 14 and 20 of 20 items in the release run).
   * - P2
     - serious
     - Dropping the flow's 10 ps hold margin to 0 lands paths that repair left at +10 ps near -0.9 ps at sign-off.
     - The baseline shows the flow's estimate on global routes 2.6 ps above the sign-off at SS and 1.4 ps at FF, in both modes (run record of the release 1.2 recovery, section Baseline). The margin is 5 + 2.6, rounded up to 8 ps. Hold repair also may use the kit's delay cells, which cuts the hold buffers by a third at the same margin.
     - Baseline record with the estimate and sign-off per mode and corner; sign-off ``slack`` +11.5 ps at FF and +31.9 ps at SS in both modes, and ``make check-flat-timing`` +11.5 ps hold (+46.9 ps setup).
   * - P3
     - minor
     - The plan put the long spine buses on M7, which carries the decode and dispatch crossings and the straps.
     - The buses run east to west on M4 and M6 and reach the tiles on M5; M7 stays out. An estimate from M4 to M6 for every net and keeping the bus nets to M4 to M6 were both tried and dropped (runs E3 and E5 of the run record): most nets are short and route on M2 and M3, and kept layers lengthened the routes.
     - ``make pnr-top-bus-estimate`` on the candidate: the worst setup into each bus's tile pins on the platform's estimate, on an estimate from M4 to M6 and on the routes (run record, section Runs); sign-off ``routing`` passes.
   * - P4
     - minor
     - Removing about 8,650 buffers, mostly not SLVT, raises the SLVT share of the remaining cells.
     - The share is measured in each run. The baseline's repair buffers held 3,135 SLVT cells and the release's 369, and power recovery moved cells to higher thresholds, so the share fell.
     - ``make check-vt`` in the release run: SLVT on 8.6% of the top's 33,533 placed cells and 7.0% of all 179,901 (limit 25%); baseline 11.4% and release 1.0 10.4% of the top's by the same count.
   * - P5
     - minor
     - A recovery setting where the tile's build also reads it rebuilds a tile that differs from the 1.0 views.
     - Every setting stands in ``flow/rename/config.mk``, in hooks that only the top's configuration names (``flow/rename/*.tcl``, ``tools/top_repair_settings.tcl``), and in the top's make targets. ``flow/post_cts.tcl``, the tile's configuration and hooks are those of release 1.0; ``flow/report_mode.tcl`` gained a summary line in its report only.
     - The release run's tile sign-off figures equal those of release 1.0 (setup +40.9 ps, hold +11.4 ps, 4.317 mW, and its routed DEF, netlist, LEF and timing views byte for byte those of the 1.0 build).

Review of release 1.3
---------------------

The release 1.3 section of the plan (spare cells for metal-only ECOs, on the 1.2 function) was reviewed from the requirements and the plan, and raised rows S1 to S4. Each row's test or run is below; the figures are those of the release runs of commits 63f77a7 and 644c392 (runs/release.rst, section Release 1.3), which differ only in two delay cells of the top and give the same figures for these rows.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - serious
     - The plan marked every spare so that the tree builder leaves it alone, spare flops included; a marked flop stops the tree builder, so neither level gets past the clock tree stage, and CI, which stops at placement, does not see it.
     - Only the spare gates, buffer, tie cell and tie nets are marked. The spare flops stay unmarked and are clocked from an ungated leaf. After the first builds they are also kept off the tree builder's sinks and joined, once the tree is built, to the nearest ungated leaf that clocks the level's own registers, since as sinks they drew ten more leaf buffers into the tile, and the nets to the tiles' clock pins arrive about 150 ps early (run record of the release 1.3 spare cells, sections Tile power and Clock of the top's spare flops). The flow counts the spares by name after routing and after the top's ECO step, and stops on a missing or untied spare flop or one whose leaf clocks none of the level's registers.
     - Both levels went through the clock tree and routing with the spares in. The flow's counts after routing: 264 of 264 spares and 24 of 24 spare flops in the tile, 528 of 528 and 48 of 48 in the top, each flop on a leaf with the level's own registers, with data, scan input and scan enable tied. The same check stopped on 11 spare flops of the first release candidate's top.
   * - S2
     - serious
     - Spare scan flops with tied pins, kept off the chains, fail four of the project's own checks: the floorplan check, the placed-design check, the scan-chain check and flat timing. Leaving spares out by name alone would also drop a spare that a later ECO puts to use.
     - The four checks leave out only an instance named ``spare_`` whose data, scan input and scan enable are all on its cluster's tie net, and report those apart. The placed-design check and flat timing, which the spares did not break, gained a test of every other scan enable, so that a spare put to use fails them too (the verification document, section Own checks).
     - On the release build the floorplan check leaves out 24 spare flops in the tile and 48 in the top, the scan-chain check likewise, flat timing 240, and the placed-design check 24 in CI; all pass. On the tile with one spare flop's data moved onto logic (``tests/cases/spare_flop_untied.tcl``) each fails: ``make check-cases`` (placed-design and floorplan checks) in CI, ``make check-scan-spare-fault`` and ``make check-flat-timing-spare-fault`` in ``make check-faults``.
   * - S3
     - minor
     - The 25 um rule alone gives a 3 by 3 grid in the tile, 9 clusters of about twenty cells, 0.98% to 1.08% of the tile's placed cells, at or below the 1% floor; the stated 1.5% needs 12 or 13.
     - The grid is given for each level: 4 by 3 in the tile and two rows of 12 in the top (implementation plan, section Spare cells).
     - ``make spare-report``: tile 264 spares in 12 clusters, 1.45% of 18,265 placed cells, worst register 17.78 um from a cluster; top 528 in 24 clusters, 1.61% of 32,750, worst 24.12 um.
   * - S4
     - minor
     - The plan asked that the units with the most control logic not stand on the grid's edge, but APB and the event registers stand at the spine's two ends, which are the edge of any grid over the spine.
     - The first and last cluster columns lie half a pitch (11.63 um) from the spine's ends.
     - ``make spare-report`` of the top: the 63 APB registers at most 23.50 um from a cluster, the 491 event registers at most 23.32 um.

Review of release 1.4
---------------------

The release 1.4 section of the plan (stop on error, by a metal-only ECO of the release 1.3 top) was reviewed from the requirements and the plan, and raised rows M1 to M7. Each row's test or run is below. The bench figures come from the ``bench`` check of configuration ``rename_error_stop`` (eleven runs on the patched RTL, its reference netlist and the ECO's netlist); the layout figures from the release run of release 1.4 (runs/release.rst, section Release 1.4), and they are those of the development build in the run record of the release 1.4 ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - M1
     - serious
     - The credit check sets ``ERR_CREDIT`` only when the count exceeds ``DSP_CREDITS``. With 5 to 7 groups outstanding, a credit that dispatch does not owe leaves the count below the bound, so no bit is set and renaming goes on until the drain; a test that expects the stop one group after the fault cannot pass.
     - The plan and the interface specification (section Stop on error) keep the credit check as it is: an excess credit is found only once the returns outnumber the groups outstanding.
     - ``test=error_stop`` makes the credit fault from a full count and sees the stop at *c* + 3; it makes an excess credit with five groups outstanding, sees no bit and renaming go on, and sees the bit and the stop only at the last credit of the drain. The run passes on the patched RTL and on both netlists, and fails on the 1.3 RTL.
   * - M2
     - serious
     - ``ERR_OPEN`` is set one cycle after the group that opens the nested block is accepted, and ``dec_ready`` falls two cycles after that, so two more groups are renamed where the plan allowed one.
     - The stop is counted from each bit's port event: *a* + 3 for ``ERR_OPEN``, *r* + 2 for ``ERR_RETIRE``, *c* + 3 for ``ERR_CREDIT``, stated once in the interface specification.
     - ``test=error_stop`` checks ``dec_ready`` in every cycle from the port event to the stop for each bit, and that the groups offered before the stop cycle are renamed and none after it. All three stop cycles are seen as stated.
   * - M3
     - serious
     - The scan stitch joins the synchronized ``hold`` net to the next flop's scan input. Moving every load of that net to the new term would put the chain behind the spare gates in shift mode, which equivalence with scan enable low does not see.
     - Only the load in the fan-in of ``dec_ready_q``'s data pin moves (the inverter ``u_hold_sync._05_``); the scan input of ``u_events.vec_retire_count[1]`` stays on the flop's own net.
     - ``make checks-error-stop``: the scan shift simulation of the ECO's netlist passes through every chain, 27 chains and 14,536 flops as in 1.3, 48 spare flops left out; the placed-design check passes in both modes. The ECO script walks the fan-in of that data pin through logic cells alone and stops at every register, so a scan input is never among the loads it moves.
   * - M4
     - serious
     - Used spares keep their ``spare_`` names, so a report that selects by name hands the gates that now drive ``dec_ready`` to integration as free.
     - A spare counts as used once an input is off its tie net or its output has a load; the spare report and the views' spare list name the used ones apart, with their function and nets, and fail on a used spare that the level's list of used spares does not name.
     - ``make spare-report`` on the ECO: 525 unused spares of 528 and the three used ones named (two NAND2 and a NOR2 of cluster ``r1c05``), as listed in ``eco/error_stop/spares_used.txt``. It fails on the two faults of ``make check-faults``: a used NAND2 that no list names, and a list that names a NAND2 left on its tie net.
   * - M5
     - minor
     - On QN nets the example of two NOR2 and a NAND2 gives the OR of the inverses, so ``allow`` would fall only with ``HOLD`` and all three bits set.
     - The script reads each net's polarity from the netlist (the error registers' data pins with the core reset forced) and chooses the gates from it: every net carries the inverse, so the term is two NAND2 into a NOR2.
     - The sign-off's equivalence of the ECO netlist with the reference netlist of the patched RTL, and with that RTL, proves 6,340 registers and 828 outputs; ``test=error_stop`` passes on the ECO's netlist. A copy of the RTL with the polarity of the finding fails ``test=error_stop`` at its first stop cycle.
   * - M6
     - minor
     - The bits clear one cycle after ``err_clear`` reaches the core, so ``dec_ready`` rises up to five ``clk`` cycles after the ``ERR_CLEAR`` write, where a CTRL change is allowed four.
     - The interface gives five ``clk`` cycles for the resume after ``ERR_CLEAR``.
     - ``test=error_stop`` checks each of its eight resumes against five cycles; they came 3.3 to 3.5 ``clk`` cycles after the ``apb_pclk`` edge that completed the write. With one seed the bound is seen only to 3.5 cycles (listed as open in the verification document, section Release 1.4).
   * - M7
     - minor
     - A rule to stay below M6 would put the new wires on the spine's bus layers M4 to M6.
     - No signal layer is barred; the power layers M8, M9, V7 and V8 stay frozen, and the sign-off's ``nets_rerouted`` goal keeps every other net in place.
     - ``make compare-masks`` on the ECO against the 1.3 GDS: masks M2 to M6 and V1 to V5 change, M1 keeps its geometry, and no base layer or layer at or above M7 and V6 differs. The sign-off's ``frozen`` check: 8 nets rerouted, the eight changed nets, and 0 cells added, removed, moved or resized.

Release 1.5: crosstalk closure
------------------------------

The release 1.5 section of the plan (crosstalk closure of both levels, on the 1.4 function) was reviewed from the
requirements and the plan, and raised rows X1 to X7. Each row's test or run is below; the figures come from the
run record runs/crosstalk.rst, which names each run, and from the release 1.5 build (``make signoff`` of commit 640d71c on a fresh clone, equal to run E13).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - X1
     - serious
     - A double-spacing rule takes two tracks a wire; on all 420 bits of the four long buses it takes 1,129 of the spine's 1,431 free M4 and M6 tracks (79%), and the spine's width is frozen, so the router overflows or drops the rule.
     - The 192 loop bits take the rule first (901 tracks, 63%); the wakeup and restore bits close with repeaters; the track count is redone in the plan.
     - The plan's track count (implementation plan, section Signal integrity). Runs E2 and E4 with the rule on the loop bits (1,800 nets): global routing ended with no overflow, but the global router gave the rule up on 978 nets and the detailed router wrote 70,687 um of ruled wire as taper. The loop bits' coupled share stayed at 61 to 64% (62% without the rule), since their coupling is mostly to wires on the layers above and below; run E6 without any rule gave the map-write bits -24.1 ps under coupling against -30.7 ps with it. The rule is therefore left off by default (``BUS_NDR_PINS`` empty) and the repeaters come from the repair under the model.
   * - X2
     - serious
     - A model that slows every net alike cannot show a hold path that coupling speeds up; a path reported at 0 ps or above can fail at any frequency.
     - For hold the data and launching clock sped up and the capturing clock slowed, for setup the reverse; the check prints what it applied to each side; where the tool cannot, hold comes from two timings.
     - ``make check-crosstalk``: the tool's model moves the data's late edges later and early edges sooner but leaves propagated clocks unchanged (first run of the check), so the check reads the clock nets' couplings twice, late at twice their value and early not at all. On the baseline the worst register path of each check shows every side in its direction (tile setup: launching clock +23.1 ps, data +330.9 ps, capturing clock -28.1 ps; tile hold: -29.5, -8.6 and +34.5 ps; top setup +51.3, +243.6, -30.0 ps; top hold -52.6, -12.0, +45.4 ps), and the check fails where a side moves against its direction. Fitted on the tile, the model acts on data as couplings counted 2.6 to 2.9 times late and 0.15 to 0.2 times early. On the release 1.5 build the hold misses under coupling that start at a register are 98 at FF (worst -11.7 ps) and none at SS at the top, after the scan chains were put in the order of the clock tree's leaves (runs E11 to E13); the rest start at input ports, whose budgets' reference register the clock's coupling moves (listed open in ``signoff/pending``).
   * - X3
     - serious
     - The top timed with grounded tile views and the tile against fixed budgets can each pass while the loop fails across the boundary.
     - Flat setup and hold under coupling are targets of their own.
     - ``make check-crosstalk`` times both levels flat in both modes: the tool applies its model to the hierarchy (each tile instance takes the tile's parasitics by its path; the check fails unless the flat session holds the top's and eight tiles' capacitance). Baseline flat: setup -328.7 ps at SS (the restore and map-write loop through both levels), hold -111.4 ps at SS and -76.4 ps at FF; run E4: -66.8, -49.5 and -48.2 ps. Release 1.5 build: -25.4, -42.0 and -35.8 ps (listed open).
   * - X4
     - serious
     - A check that fails only below target passes when the extraction drops coupling or the timer reads it as ground; a bad input that removes a bit's repeaters also changes grounded delay.
     - The check also fails where a level's coupled capacitance reads zero or no slack moves; the bad input takes one loop bit's rule off and keeps its repeaters.
     - ``make check-crosstalk-fault``: the tile on a copy of its extraction with every coupling written as ground; the check fails on ``the coupled capacitance of rename_tile reads 0.0 fF``. The planned input (one loop bit's rule off, repeaters kept) is not built, since the loop bits' rule is off by default (row X1); listed open.
   * - X5
     - minor
     - Keeping every 1.4 figure would keep the ECO's goals (no cell added, moved or resized, views byte for byte, metal-only masks), which a rebuild cannot meet.
     - The function, tests and specification targets stand; the ECO-only goals end with the 1.4 configuration.
     - The configuration ``rename_error_stop``, its goals and the mask and region checks left the main line with the ECO (commit baa6a4c); the README's 1.5 targets table has none of them.
   * - X6
     - minor
     - The top's M4 and M6 tracks beside each tile's spine edge run beside the tile's edge wires; neither extraction sees that coupling, nor the top's M7 over the tiles.
     - Both are recorded as unchecked with their lengths, unless the first tracks beside each tile edge are kept free of top signals.
     - ``make level-coupling`` (``flow/level_coupling.py``) on the baseline: 79,630 um of the top's M7 over the eight tiles, with 278,351 crossings of the tiles' M6 signal wires, and 370 um of the top's M4 and M6 within 0.2 um of the 252 tile wires along the spine edges. On the release 1.5 build: 79,630 um, 330,084 crossings, 291.5 um beside 341 edge wires. Recorded as unchecked in the run record; the tracks beside the edges are not kept free.
   * - X7
     - not a fault
     - The review read the 1.4 section's "Release 1.3" column (flat +28.7 ps) as the 1.4 figure.
     - None.
     - The 1.5 targets table gives the 1.4 figure, +29.3 ps.

Release 1.6: timing under coupling, second round
------------------------------------------------

The release 1.6 section of the plan (the budgets' reference under coupling, the top's repairs under coupling and
the check, the hand-off constraints) was reviewed from the requirements and the plan, and raised rows C1 to C6. The
figures come from the run record of timing under coupling (section Release 1.6, runs E16 to E20).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - C1
     - serious
     - One number for the reference in setup and hold fails the 0.1 ps comparison by construction, or reads port hold about 54 ps better than the sign-off; a port path with no coupled net would read better under coupling than without.
     - The reference takes its arrival without coupling for each check type and corner, and the check also compares a port path with no coupled net in both timings.
     - ``make check-crosstalk``: every port delay with a reference pin is written as the delay plus the pin's late or early arrival without coupling, as the timer counts it; each session first checks every port's worst slack equal both ways (to 0.01 ps; the timer gives no reconvergence credit to a reference pin, nor does the sign-off), prints the reference's arrival in both timings and fails where it moves by more than 0.1 ps, and times ten port paths of each kind and check with only their own register's clock and data uncoupled (within 0.001 ps on every session). ``make check-crosstalk-reference-fault``: with the reference left to move the check fails on both tests (34.4 and 33.9 ps, 5.0 ps).
   * - C2
     - serious
     - Cutting the tile's 40 ps setup margin in the belief that the clock's share at the wakeup and broadcast pins goes with the reference reopens the tile's setup misses.
     - The margin comes down by no more than the reference's move; the rest is fixed inside the tile.
     - With the reference held the tile meets setup under coupling on the main line (+1.9 ps, was -77.4 ps); the reference moved 33.9 ps late and 34.4 ps early. The tile built without the margin (run E15) misses by -3.2 ps, so the margin stays at 40 ps and no budget moves between the levels.
   * - C3
     - serious
     - The repairs leave ``scan_en`` free while the check sets each mode apart, so "the same ends" cannot be met as defined and invites tying ``scan_en`` low.
     - The repairs' ends at each corner are compared with the union of the check's two modes at that corner and margin; ``scan_en`` stays free.
     - ``make check-coupled-ends`` on one routed top at 0 ps: first 942 against 110 ends at FF. Causes removed: the moving reference, the check's sessions linked from netlists where the repairs time the database (the tool's model reads the layout there), an extraction after the libraries were read, and ``scan_en``'s own paths. Then 444 and 444 ends at FF and 9 and 9 at SS, worst slacks equal to 0.001 ps (E13); 230 and 0 ends on the main line (E26, -7.833 ps on both). Its fault case adds an end.
   * - C4
     - serious
     - One reference number per mode makes one corner optimistic; a freely picked register differs from the sign-off's reference by up to the skew.
     - The views count from a non-spare register within 1 ps of the reference at SS and FF, or from numbers by mode, corner, early and late; the views timed with them give the sign-off's worst slack of each port group within 1 ps.
     - Numbers, one constraint file for each mode and corner (no register in the tile's functional mode is within 1 ps at both corners). ``make check-views-timing`` times the views' netlists and parasitics with them, in both modes at SS and FF, against the constraints with the helper in one-corner sessions: 88 port groups on each level, all within 0.001 ps. Its fault case moves the reference by about 3 ps.
   * - C5
     - minor
     - The targets table gave hold without coupling at FF only, one figure for two, and counts with no margin or mode.
     - Hold at FF and SS, both figures, each count with its margin and mode.
     - The README's targets table and the run record give hold without coupling at FF and SS, the reference's move for setup and for hold, and failing ends by mode, corner and margin.
   * - C6
     - minor
     - An RTL simulation shows only the cycle in which a reset release is taken, so it cannot show a removal miss harmless.
     - The exception rests on the synchronizer's structure, covers its own asynchronous pins alone and keeps its output timed; a testbench of its own checks a release taken in two adjacent cycles.
     - ``constraints/rename_shift.sdc``: removal from ``rst_n`` at the two set pins is checked against the edge before (a hold multicycle of 1, with its reason; a false hold path there left a clocked port without a hold check, which the sign-off refuses). Recovery and every path from the synchronizer's output are unchanged. ``make check-reset-release`` (``tb/reset_release_tb.sv``): two tops, the second's inputs one clock later, 746 cycles compared with each output equal one cycle apart; its fault case compares two cycles apart and fails.

The review found the plan's main change sound: at the block's ports the reference stands for the chip's clock at the
neighbour, whose wiring neither level holds. In the tile's own check the neighbour is the top, whose clock branch to
the tile is in the top's extraction, so there the held reference drops a real move; flat timing under coupling sees
those paths whole and stays a target of its own.
