Release 1.2: power and area recovery of the top
================================================

Release 1.2 builds the top from the folded 1.1 sources with the same outline, pins, tiles and clock entry, and removes the repair buffers that its wires and paths do not need. This record gives the baseline, the causes found, each run that decided something (failed ones too) and the candidate's sign-off. The tile is not rebuilt: every run used the tile database and views of the release 1.0 build.

Every layout run below was made at global route (``make pnr-top-grt``) or to the end (``make pnr-top``) in a build folder of its own, from a snapshot of the working tree, with the settings given on make's command line (``flow/rename/config.mk`` names them). The experiments ran at 4 threads and the candidate at 8, as the release does. Buffer counts come from ``flow/repair_buffers.tcl`` and ``flow/repair_classes.py`` (``make pnr-buffer-classes``), the flow's estimates from ``make pnr-top-estimate`` (repaired global routes, both modes, both corners), sign-off slack from ``flow/slack_table.py`` on the sign-off run's timing tables.

The class script
----------------

``flow/repair_buffers.tcl`` finds the repair buffers of a database by query: every instance with a name that the layout tool gives the buffers of its repair commands (``hold``, ``rebuffer``, ``split``, ``wire``, ``max_cap``, ``max_length``, ``load_slew``, ``gate_clone``), the same rule as the cell count of releases 1.0 and 1.1. For each it writes the root (the driver upstream through buffers) and what its output reaches downstream through buffers. ``flow/repair_classes.py`` gives each buffer the step that added it, by the first stage database from which its name stands in every later one, split by the buffer's name into slew and load repair, setup repair and hold repair, and the class of the first rule that matches:

#. scan links: every sink is a scan input, a tile's ``scan_in`` or a ``scan_out`` port;
#. scan enable: the root is ``scan_en``;
#. hold buffers: at the tile boundary if the root or a sink is a tile pin, else at the ports if the root or a sink is a port, else on spine register pairs;
#. decode port wires (root a ``dec_*`` port), dispatch port wires (a sink a ``dsp_*`` port);
#. retire, wakeup and flush port wires, then other port wires;
#. spine buses by the tile pin they reach or come from: map writes, flag writes, wakeups, restore, readout, lane operands, tile control;
#. retire frees and counts with the retirement map (root or sink in the events unit, the retirement map or a free list);
#. other spine logic.

A buffer that serves several classes counts once, under the first rule. The script stops on a tile pin that no bus names, a buffer that no stage holds, an unread row or a buffer without power when power is asked for; ``make repair-classes-fault`` shows it failing on a table with an unknown tile pin (``tests/cases/repair_buffers_unknown_pin.tsv``), and ``make check-faults`` runs that case with the others.

Baseline
--------

The folded top built with the flow of release 1.0 (commit 27d84d0, 8 threads, 5.7 minutes from synthesis to the final views) and signed off once (``signoff run signoff/rename.toml``, same commit):

========================================== =============== ================
Figure                                     Baseline        Release 1.0
========================================== =============== ================
synthesized cells (top)                    23,058          22,937
placed cells (top)                         41,878          41,864
repair buffers                             17,232          17,296
port buffers                               679             656
SLVT share of the top's placed cells       11.4%           10.4%
setup slack at SS, sign-off                +51.9 ps        +44.7 ps
hold slack at FF, sign-off                 +7.9 ps         +9.1 ps
top's own power at the peak workload       20.99 mW        20.8 mW
power of the repair buffers                9.94 mW         9.86 mW
========================================== =============== ================

The top's own power is the sign-off power check's table of instances summed without the eight tiles, which it counts at 4.317 mW each from the tile's own run. Repair buffers by step and class, with their power at the peak workload:

::

   class                                    place  cts_setup  cts_hold  grt_design  grt_setup  grt_hold  total  slvt  power_uw
   scan links                                  70         35       782         116         16       409   1428    38     166.5
   scan enable                                465          9         2         190          2         5    673   240       7.2
   hold at the tile boundary                    0          0         0           0          0         1      1     0       0.2
   hold at the ports                            0          0      1933           0          0       939   2872     0     880.3
   hold on spine register pairs                 0          0        51           0          0       184    235     0      54.6
   decode port wires                          388         97         0          49          2         0    536    29     262.5
   dispatch port wires                        223        651         0          57          8         0    939   316    1295.0
   retire, wakeup and flush port wires         75          4         0          86          0         0    165     6     142.0
   APB and other port wires                    24          6         0           3          4         0     37     2       6.0
   spine bus: map writes                      710         53         0         511         32         0   1306   466    1570.0
   spine bus: flag writes                     428         43         0         280         10         0    761   405     684.8
   spine bus: wakeups                         912         61         0         680         94         0   1747   760    1793.1
   spine bus: restore                         525         58         0         517          5         0   1105   422     348.9
   spine bus: readout                          70         10         0          46          2         0    128    31      15.5
   spine bus: lane operands                   228         27         0         508          6         0    769    37     530.0
   spine bus: tile control                     15          1         0           6          1         0     23    12       0.4
   retire frees and counts, retirement map   1707        167         0        1874          8         0   3756   301    1916.3
   other spine logic                          294        107         0         340         10         0    751    70     265.1
   total                                     6134       1329      2768        5263        200      1538  17232  3135    9938.4

No buffer comes from detailed routing or from the clock ECO, which changes the threshold of eight clock buffers and adds none. The same script on the release 1.0 database (commit 7b21b56's clean build) gives 17,296 in the same pattern.

Estimate and sign-off (P2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack of the repaired global routes by the flow's own estimate, beside the sign-off's on the extracted layout, baseline:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - flow estimate (ps)
     - sign-off (ps)
     - hold loss
   * - func SS
     - setup +21.8, hold +27.6
     - setup +51.9, hold +25.0
     - 2.6 ps
   * - func FF
     - setup +241.7, hold +9.3
     - setup +278.8, hold +7.9
     - 1.4 ps
   * - shift SS
     - setup +688.8, hold +27.6
     - setup +695.0, hold +25.0
     - 2.6 ps
   * - shift FF
     - setup +902.7, hold +9.3
     - setup +904.4, hold +7.9
     - 1.4 ps

The worst hold loss is 2.6 ps, so the hold margin of repair may come down to 5 + 2.6 = 7.6 ps, and 8 ps is used. The estimate reads setup 2 to 30 ps worse than the sign-off.

Causes
------

Reading the repair logs and the paths gave three causes, in order of size.

Crosstalk buffering into and over the tiles. On global routes the flow's slew repair reported 6,538 nets into or over the tiles whose edges it sharpened against crosstalk (129 at placement) and added 5,263 buffers; setup repair then started from -363.9 ps and took 2,148 buffers out again. This is the layout tool's own buffering against crosstalk on nets into hardened blocks and over them, which no limit of the specification and no check of the sign-off asks for (the sign-off times coupling capacitance as grounded). It also drives the placement repair's 6,134 buffers (timing-driven global placement plans with the same cures) and most of the decode and dispatch port wires' buffers, whose wires cross the tile rows.

Hold cells. Hold repair strung BUFx2 and BUFx4 cells, about 13 and 18 ps each at FF, because the platform bars every cell of fractional drive, the kit's delay cells HB1xp67 to HB4xp67 (about 12 to 34 ps at FF) among them. Port hold is large because the port budgets count from the mean clock arrival and registers at the east end of the spine clock up to 43 ps after it at FF: ``rt_dst_tag[13]`` into ``u_events.map_tag[13]`` needs 58 ps of data delay, the reference register clocking at 191.9 ps and the capture register at 235.1 ps.

Hold margin. The flow aimed hold repair at 10 ps above the 10 ps uncertainty, where 7.6 ps is enough (above).

Runs
----

Buffers at global route by step, the flow's estimate there (func SS setup, func FF hold) and the wire length; all on the folded netlist and the release 1.0 tile.

.. list-table::
   :header-rows: 1

   * - Run
     - place
     - cts setup
     - cts hold
     - grt design
     - grt setup
     - grt hold
     - total
     - setup SS
     - hold FF
     - wire length (um)
     - decision
   * - baseline
     - 6,134
     - 1,329
     - 2,768
     - 5,263
     - 200
     - 1,538
     - 17,232
     - +21.8
     - +9.3
     - 584,259
     - start
   * - E1: crosstalk cures off
     - 3,242
     - 773
     - 2,851
     - 2
     - 0
     - 2,028
     - 8,896
     - +10.4
     - +9.5
     - 568,740
     - kept
   * - E2: E1, delay cells for hold, hold margin 6 ps
     - 3,241
     - 773
     - 1,564
     - 2
     - 0
     - 1,906
     - 7,486
     - +32.7
     - +9.2
     - 560,968
     - kept, margin then set to 8 ps
   * - E3: E1, estimate from M4 to M6, bus nets kept to M4 to M6
     - 2,016
     - 424
     - 2,982
     - 64
     - 1,267
     - 1,585
     - 8,338
     - +20.2
     - +1.5
     - 581,318
     - dropped
   * - E4: E2, power recovery to 20 ps of setup
     - 3,241
     - 773
     - 1,564
     - 2
     - 0
     - 1,906
     - 7,486
     - +33.1
     - +9.6
     - 560,968
     - kept
   * - E5: E2, bus nets kept to M4 to M6
     - 2,479
     - 1,014
     - 1,594
     - 345
     - 0
     - 2,126
     - 7,558
     - +4.4
     - +9.8
     - 577,589
     - dropped
   * - E6: E2, skew bound 20 ps
     - 2,807
     - 703
     - 1,765
     - 1
     - 402
     - 1,690
     - 7,368
     - +22.1
     - +9.8
     - not read
     - dropped
   * - E7: E4 with hold margin 8 ps at 8 threads
     - 3,246
     - 773
     - 1,624
     - 3
     - 0
     - 1,845
     - 7,491
     - +20.4
     - +9.6
     - not read
     - candidate; failed electrical on ``scan_out[19]``
   * - E9: E7 with output-port buffers after the scan stitch
     - 2,907
     - 668
     - 1,523
     - 1
     - 246
     - 1,820
     - 7,165
     - +14.3
     - +9.6
     - not read
     - candidate; hold +5.4 ps at sign-off

E1. With the crosstalk cures off (``TOP_NOISE_CURES = 0``) the slew repair on global routes adds 2 buffers in place of 5,263, setup repair there starts from -48.5 ps in place of -363.9 ps, placement repair adds 3,242 in place of 6,134, and the port wires keep 57 buffers in place of 1,677. Hold grows a little (4,879), since the paths are faster.

E2. Hold repair alone may use the delay cells, with setup repaired first with the platform's cells (``flow/rename/repair.tcl``, after the tree and on global routes). Hold buffers fall from 4,879 to 3,470: port hold from 3,332 to 1,886, while scan links stay near 1,370, since most need under one cell's delay. Repair picks HB1xp67 for 62% of them. The setup estimate gains 22 ps, since fewer hold cells load the paths.

E3 and E5 (P3). The placement estimate takes one value for every signal wire, M3's resistance (32 ohm/um, against 20 on M4, 19 on M5 and 12 on M6). Giving every net the mean of M4 to M6 and keeping the 2,176 nets of the tiles' bus pins to M4 to M6 (E3) cut placement repair to 2,016 buffers, but setup on global routes then started at -100.9 ps (E1: -48.5), so setup repair added 1,267 there, the wire length grew 2%, and hold at FF was left at +1.5 ps. The estimate had become optimistic for the many short nets that route on M2 and M3. Keeping the bus nets to M4 to M6 alone (E5) moved buffers from placement to later steps, lengthened the routes by 3% and cost 28 ps of setup. Once the crosstalk cures are off, the single-layer estimate is not what over-buffers the buses; both settings are left out.

E4. Power recovery after repair on global routes (``repair_timing -recover_power 100`` down to 20 ps of setup on the estimate) resized 2,594 cells (1,162 smaller, 960 to a higher threshold) and removed no buffer; the SLVT repair buffers fell from 434 to 341.

E6. A skew bound of 20 ps in place of 40 ps in the tree builder cut port hold to 1,580, raised scan-link and register-pair hold to 1,539 and 375, and cost 10 ps of setup. The tree builder spends skew on setup, so the bound is left at 40 ps.

E7 and E9. The candidate with the hold margin at 8 ps, laid out at 8 threads as the release is, signed off with setup +47.4 ps and hold +7.2 ps, and failed the ``electrical`` check on one port: ``scan_out[19]`` met logic with no buffer. The scan stitch joins each chain's last flop to its ``scan_out`` port after the flow has buffered the ports, and where that flop also drives logic, the port stays on the logic's net; the crosstalk buffering had put a buffer there by chance in every earlier build. The placement repair's hook now gives every output port whose driver is not a buffer a buffer of its own (``TOP_PORT_BUFFERS``, 11 ports). With it (E9) ``electrical`` passed, the top's own power was 17.43 mW, setup +41.8 ps, and hold +5.4 ps at FF on one scan link (``u_egress.g_lane[1].u_pl_register.q[19]/SI``), which the estimate on global routes had read at +9.6 ps: that path lost 4.2 ps to the detailed routes, more than the 2.6 ps that the margin allows for on the baseline's worst path.

E10 to E12. Hold is therefore repaired once more on the detailed routes, on the flow's extraction, with the same delay cells (``tools/top_routed_repair.tcl``, after detailed routing, with routing and extraction again). The repair's extraction read the worst hold at +6.9 ps where the sign-off read +5.4 ps on E9, so the margin there is 5 + 1.5, rounded up to 7 ps. A margin of 8 ps (E10) added 933 hold buffers, one of 6 ps (E11) added none, since the repair read every path above 6.9 ps, and 7 ps (E12) added 623: 493 on scan links, 103 at the ports and 27 on register pairs, for 7,788 repair buffers in all. E12 signed off (``--record`` of size, placement, routing, power and slack, commit 1180dc7 with its routing margin) with setup +41.5 ps, hold +10.9 ps at FF in both modes, the top's own power 17.45 mW and the block's 51.99 mW.

Not attempted in this release: a planned repeater chain for each broadcast bit with one tap a tile column (the map-write, flag-write, wakeup and restore buses keep 2,457 buffers on 420 bits, 5.9 a bit, within the five to seven that the repeater spacing of doc/plan.rst gives, so a planned chain would gain little), moving the port registers' clock ahead of the mean arrival, and reordering scan links by clock leaf.

Release
-------

The release commit 03beca0 adds one setting to E12's, a bound of 63 loads on every net but the clocks, after the first release candidate failed the floorplan check on a 65-pin net of the scan enable's tree (runs/release.rst, section Release 1.2). Its ``make signoff`` gave 7,992 repair buffers (1,048 of them from the hold repair on the detailed routes), the top's own power 17.15 mW, setup +47.6 ps and hold +11.5 ps; the class table is in the release record.

The spine buses' worst setup into the tiles at SS on the release top (``make pnr-top-bus-estimate``, P3), from the platform's placement estimate, from an estimate with the spine layers' values and from the flow's extraction of the routes:

================================ ========== =========== ======== ========
parasitics (ps)                  map writes flag writes wakeups  restore
================================ ========== =========== ======== ========
placement estimate               +25.5      +37.5       +40.1    +77.4
estimate from M4, M5 and M6      +37.6      +62.1       +65.2    +96.5
routes, flow's extraction        +66.1      +92.9       +67.8    +105.8
================================ ========== =========== ======== ========

For the bus nets the spine layers' values come nearer the routes than the platform's single value, which reads them 28 to 55 ps worse; for the whole top they made the estimate optimistic (E3), since most nets are short and route on M2 and M3. The readout index is left out of the table: no path ends at its tile pins, since in the tile's timing view they lead through the map's read select to ``ro_data``, and those paths end at the top's readout register.

Crosstalk
---------

The sign-off does not analyse crosstalk, and the specification sets no limit on it. As a stand-in, ``make pnr-top-crosstalk`` (``tools/crosstalk_timing.tcl``) times the routed top in functional mode on the flow's extraction, plain and then with the layout tool's coupling terms alone:

================== ============================= ==================================
Database           plain (SS setup, FF hold)     coupling terms (SS setup, FF hold)
================== ============================= ==================================
baseline           +39.2 ps, +8.5 ps             -121.8 ps, -4.2 ps
release 1.2        +36.2 ps, +11.6 ps            -180.8 ps, -18.9 ps
================== ============================= ==================================

By the tool's model, which takes every coupled neighbour as switching against the victim, neither top meets timing, the release 1.0 style top with its cures included; without the cures the worst setup path (the map-write bus to tile 4) reads 59 ps worse than the baseline's worst (the wakeup bus to tile 0), and the worst hold 14.7 ps worse. This is listed as an open risk of release 1.2: crosstalk is neither specified nor signed off, and a chip-level analysis of it would judge both releases.
