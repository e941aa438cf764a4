Release 1.4 ECO: stop on error
==============================

Release 1.4 holds ``dec_ready`` low while an error bit of STATUS is set. It is made on the routed release 1.3 top
by a metal-only ECO from the top's spare cells, as the layout variant ``error_stop`` (implementation plan, section
Stop on error). The release 1.3 RTL, testbench and layout scripts are unchanged, so make still rebuilds the 1.3
databases, and ``make pnr-error-stop`` runs the ECO on them in about a minute. The figures below come from the
release run of release 1.4, commit 9585ee3 (runs/release.rst, section Release 1.4): its ``make signoff`` built the 1.3
levels, ran the ECO and signed off ``rename_error_stop`` with ``--release``. A development build and the release candidate's run of commit
b320293 gave the same ECO database: the final DEF byte for byte, the GDS apart from its time stamps.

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

=================================== ============ =========== ===============================================
Net                                 1.3 (um)     1.4 (um)    Change
=================================== ============ =========== ===============================================
``u_hold_sync._02_``                2.1          12.1        loses the inverter, gains NAND2_0's input
``u_ingress._0043_``                17.3         20.1        gains NAND2_0's input
``u_cond_block._010_``              3.2          16.6        gains NAND2_1's input
``u_events._0491_``                 1.3          83.6        gains NAND2_1's input from the spine's east end
``spare_r1c05_tie_lo``              9.5          8.3         loses the six used inputs, keeps 53 tied inputs
``eco_error_stop_hold_or_credit``   (new)        0.3         NAND2_0 to NOR2
``eco_error_stop_open_or_retire``   (new)        0.2         NAND2_1 to NOR2
``eco_error_stop_allow_n``          (new)        10.4        NOR2 to ``u_hold_sync._05_``
=================================== ============ =========== ===============================================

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

``make checks-error-stop`` in the release run: the floorplan and scan check passes (27 chains, 14,536 flops as in
1.3, 48 spare flops left out), the placed-design check passes in both modes, every chain of the ECO's netlist
shifts with the tiles' as traced (27 chains, 61 to 628 flops, 14,536 flops), the four-state reset simulation passes
on the patched RTL, the reference netlist and the ECO's layout netlist, and flat timing with the 1.3 tiles gives
+29.30 ps setup and +8.33 ps hold (1.3: +28.68 and +8.33 ps; the setup path is the same, and its port budget's
reference clock arrival is 0.6 ps earlier). The spare report counts 525 unused spares and the three used ones as
listed, and the mask comparison lists M2 to M6 and V1 to V5.

Region DRC
----------

``make drc-eco-region``, in ``make checks-error-stop`` of the release run, cut both GDS files to every changed metal and via shape with 2 um around it, one region of
471.5 um² between x 118.7 and 204.3 um and y 93.0 and 112.0 um, and ran the kit's rule deck on each cut (258
rules, about 5 minutes each):

::

   reference: 272853 shapes in the cut, 13469 markers, 258 rules run
   eco: 272933 shapes in the cut, 13471 markers, 258 rules run
   not judged: 4 new markers of V5.M6.AUX.2, a via rule that the router's vias break all over the release (358 in the release's cut)
   PASS ECO region DRC: rename, no judged marker in the ECO's cut that the released cut lacks (13467 shared with it, 4 not judged, 2 of the release gone)

The 13,467 shared markers come from the cut's own edges, which split cells and wires, and from the deck's rules
that the released layout breaks as well. The four new ``V5.M6.AUX.2`` markers are the V5 vias of the new wires,
each 24 by 32 nm at the end of an M6 stub, of the same form as the 358 in the release's cut; the sign-off leaves that
rule unjudged as one that stock blocks break. The check failed on a copy of the 1.3 GDS with one 12 nm M3 square
added (new ``M3.W.1`` and ``M3.A.1`` markers).

Open
----

- The sign-off's DRC draws a sample of the top's windows. The ECO's wires were checked by the router's own rules
  in the routing session, by the kit's deck on the changed region (above), and by the sign-off only where its draw
  fell.
- The path from ``err_retire`` to the APB's synchronizer, in shift mode at SS, lost 45 ps (+744.4 to +700.0 ps)
  with the 84 um of new wire; it is the mode's worst setup path now and keeps 700 ps.
- One seed of the testbench: the resume bound of five cycles was seen only up to 3.5.
- The ECO's LEF and Liberty, written again from its database, differ from those of 1.3 only in the order of the
  supply pins and in the fifth digit of some table values; the views hand over the 1.3 files.
