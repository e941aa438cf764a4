Release 1.4 ECO: stop on error
==============================

Release 1.4 holds ``dec_ready`` low while an error bit of STATUS is set. It is made on the routed release 1.3 top
by a metal-only ECO from the top's spare cells, as the layout variant ``error_stop`` (implementation plan, section
Stop on error). The release 1.3 RTL, testbench and layout scripts are unchanged, so make still rebuilds the 1.3
databases, and ``make pnr-error-stop`` runs the ECO on them in about a minute. Unless a line names another run, the
figures below come from the development build of the 1.3 databases (equal to those of the release 1.3 run of commit
644c392) with the ECO of commit 1b9e251, and from the sign-off run of ``rename_error_stop`` on it with ``--only
logic,timing,layout`` (20 checks passed, 24 minutes).

Steps
-----

#. ``eco/error_stop/connect.tcl`` opens the 1.3 top's final database. It finds the last stage of the ``hold``
   synchronizer (``u_hold_sync.stages[1]``, output net ``u_hold_sync._02_``) and walks back from ``dec_ready_q``'s
   data pin: one load of that net, the inverter ``u_hold_sync._05_``, lies in the fan-in. The other load, the scan
   input of ``u_events.vec_retire_count[1]``, stays on the net (review finding M3).
#. With the core reset's last stage forced, the data pin of each error register reads 0, so every register holds
   its bit and its QN net carries the inverse, as the ``hold`` net does. The new term is therefore two NAND2 into a
   NOR2, whose output has the polarity of the ``hold`` net (M5).
#. The free spares of the cluster nearest the moved load, ``r1c05`` (10.5 um away), take the term. Their inputs
   come off the cluster's tie net, the inverter's input moves to the NOR2's output, and the eight changed nets lose
   their wires. Every other spare input stays tied.
#. ``eco/error_stop/route.tcl`` reads the connected design's DEF in a session of its own, holds every other net
   (34,304 nets, 771,311 shapes) as a special net, and routes the eight nets: 151 um of wire and 150 vias, no
   violation, in 4 seconds. ``eco/error_stop/splice.py`` puts their wiring into the connected DEF, which
   ``eco/error_stop/final.tcl`` reads as the variant's database. The flow's final report extracts it and streams
   the GDS.

Cells and nets
--------------

========================= ===================== ============================================================
Spare                     Place (um)            Function
========================= ===================== ============================================================
``spare_r1c05_NAND2x1_0`` 127.17, 102.06        ``hold | err_credit`` from ``u_hold_sync._02_`` and
                                                ``u_ingress._0043_``
``spare_r1c05_NAND2x1_1`` 127.33, 101.79        ``err_open | err_retire`` from ``u_cond_block._010_`` and
                                                ``u_events._0491_``
``spare_r1c05_NOR2x1_0``  127.01, 101.79        inverse of ``hold`` or any error bit, to ``u_hold_sync._05_``
========================= ===================== ============================================================

============================== ============ =========== ===============================================
Net                            1.3 (um)     1.4 (um)    Change
============================== ============ =========== ===============================================
``u_hold_sync._02_``           2.1          12.1        loses the inverter, gains NAND2_0's input
``u_ingress._0043_``           17.3         20.1        gains NAND2_0's input
``u_cond_block._010_``         3.2          16.6        gains NAND2_1's input
``u_events._0491_``            1.3          83.6        gains NAND2_1's input from the spine's east end
``spare_r1c05_tie_lo``         9.5          8.3         loses the six used inputs, keeps 53 tied inputs
``eco_error_stop_hold_or_credit`` (new)     0.3         NAND2_0 to NOR2
``eco_error_stop_open_or_retire`` (new)     0.2         NAND2_1 to NOR2
``eco_error_stop_allow_n``     (new)        10.4        NOR2 to ``u_hold_sync._05_``
============================== ============ =========== ===============================================

The sign-off's ``frozen`` check against the 1.3 DEF: ports, pins, pin order, outline, clock tree, placement, base
layers and the layers M8, M9, V7 and V8 unchanged; cells added, removed, resized and moved 0; nets rerouted 8,
the eight nets above. A diff of the two DEFs shows the NETS statements of those eight nets alone.
``make spare-report`` on the ECO counts 525 unused spares and names the three used ones with their nets;
``make compare-masks`` lists the masks below.

===== ===================== ==================== =================
Mask  1.3 shapes only       1.4 shapes only      XOR area (um²)
===== ===================== ==================== =================
M2    72                    96                   0.182
M3    40                    93                   0.301
M4    18                    80                   2.190
M5    3                     47                   0.368
M6    0                     10                   0.150
V1    28                    34                   0.010
V2    18                    34                   0.008
V3    10                    36                   0.010
V4    2                     26                   0.008
V5    0                     8                    0.003
===== ===================== ==================== =================

M1 has 28 and 34 shapes apart, the enclosures of the moved vias inside the cells' pins, with an XOR area of 0, so
its mask stands. No base layer, no layer at or above M7 and V6 and no cell differs.

Timing
------

The flow's timing of both final databases on their own extraction (``make eco-paths``), in ps:

======================================== ============ ============ ============ ============
Path                                     Setup SS 1.3 Setup SS 1.4 Hold FF 1.3  Hold FF 1.4
======================================== ============ ============ ============ ============
``dec_valid`` to ``dec_ready_q``         118.2        118.1        39.1         39.1
``hold`` stage to ``dec_ready_q``        775.0        694.6        68.7         102.8
``err_credit`` to ``dec_ready_q``        (none)       669.6        (none)       109.4
``err_open`` to ``dec_ready_q``          (none)       665.7        (none)       112.8
``err_retire`` to ``dec_ready_q``        (none)       560.9        (none)       124.0
every path from ``err_retire``           806.4        560.9        20.9         58.4
design                                   24.4         24.4         8.1          8.1
======================================== ============ ============ ============ ============

The port-budget path from ``dec_valid`` keeps its slack, and the new paths have over 500 ps to spare, so no spare
buffer repeats the 84 um net from ``err_retire``. The sign-off's slack is that of release 1.3: setup +33.6 ps at
SS, hold +8.3 ps at FF and +22.0 ps at SS, in both modes, on the same paths. Equivalence of the ECO netlist with
the reference netlist of the patched RTL, and with that RTL, proves 6,340 registers and 828 outputs (scan enable
low). The top's own power at the workload is 17.15 mW, as in 1.3, and the worst clock slew at TT is 59.3 ps at
``spare_r0c00_SDFHx1_0/CLK``, as in 1.3.

Own checks
----------

``make checks-error-stop`` on the ECO with the sign-off run above: the floorplan and scan check passes (27 chains,
14,536 flops as in 1.3, 48 spare flops left out), the placed-design check passes in both modes, every chain of the
ECO's netlist with the tiles' shifts as traced, the four-state reset simulation passes on the patched RTL, the
reference netlist and the ECO's layout netlist, and flat timing with the 1.3 tiles gives +29.21 ps setup and
+8.33 ps hold.

Open
----

- The sign-off's DRC draws a sample of the top's windows, so the ECO's wires were checked by the router's own
  rules in the routing session and by the sign-off only where its draw fell.
- The ECO's LEF and Liberty, written again from its database, differ from those of 1.3 only in the order of the
  supply pins and in the fifth digit of some table values; the views hand over the 1.3 files.
