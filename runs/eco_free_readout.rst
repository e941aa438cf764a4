Release 1.1 ECO: free-list readout
==================================

The FREE register (table 9 of the MAP window, see the interface's APB section) was added to the signed-off
release 1.0 top as a functional ECO on its routed database. The release 1.0 RTL, testbench and layout scripts
are unchanged, so make still rebuilds the 1.0 databases; the change lives in ``eco/free_readout``. Every figure
below comes from the sign-off run of commit a9e4f2c with ``--record`` (SIGNOFF PASS, 30 checks passed) on the
databases of the clean build of commit 7b21b56, and from ``make eco-paths`` on the same databases, unless a line
names another run. The clean ``make signoff`` of release 1.1 (commit d2b9678, release record) rebuilt the same
databases and gave every sign-off figure again. The path rows of the counts' update loop and of the 15 APB
registers came from the path report of a later commit on the same databases.

This record is kept as it was at release 1.1. In release 1.2 the two patches were folded into ``rtl/`` and
``tb/``, and ``eco/free_readout``, the ECO's configuration, its design file and its make targets left the main
line; they stand at commit d2b9678.

Steps
-----

``make eco`` runs the steps in this order, in about a minute on 8 threads:

#. The RTL patch is applied to a copy of ``rtl/``, ``tb/`` and ``model/`` (``build/eco/free_readout/src``), and the
   copy is synthesized as ``rename`` is, as the reference netlist of the change (23,058 cells against 23,045 in
   1.0).
#. The equivalence checker compares the reference netlist with the 1.0 netlist, registers paired by name. It
   finds 23 registers whose next state differs and leaves none undecided: ``map_entry[0..6]``,
   ``map_tile[0..3]``, ``map_request``, ``map_wait``, ``pready_q`` and ``pslverr_q`` of ``u_apb``, and
   ``map_data[0..7]`` of ``u_readout``.
#. ``cones.py`` takes the data cones of the 15 APB registers from the reference netlist, back to register
   outputs and ports: 71 cells with 39 nets at their border. The eight ``map_data`` registers are left to the
   count select, so the tile terms of the readout select keep their 1.0 cells (review finding E2).
#. ``eco.tcl`` opens the 1.0 top's ``eco`` variant and its extracted parasitics. It takes the 15 data pins off
   their 1.0 cones and removes the 36 cells whose every load lay inside a changed cone (32 of ``u_apb`` and 4
   repair buffers), so the CTRL compare that still drives ``hold``, ``err_clear`` and ``prdata_q`` stays (E3).
   It adds the copied cones and the count select, 120 cells, and clears 574 fill cells where they go (E4).
#. Repair on estimated parasitics for the new nets, with every start cell locked and held, adds 27 buffers on the
   count and select wires, and 58 more fill cells make way for them.
#. The changed nets are routed incrementally with the 1.0 route's layers and keep-outs (no violation left),
   the gaps are refilled, and the flow's final report extracts the parasitics and streams the GDS.

The count select sits where the retirement map's read data entered the readout (x = 204 to 217 um, at the
retirement map), on the branch that tables 8 and 9 share. For each of the eight bits an AO222 picks the integer,
vector or flags count by ``ro_index[1:0]`` under ``tile[0]``, and an AO21 passes the retirement map's bit while
``tile[0]`` is low. The count registers hold their values inverted (QN), so each of the 24 count bits is taken
through one inverter at its register rather than a buffer, with the same single added pin. ``tile[0]``,
``ro_index[0]`` and ``ro_index[1]`` are taken through an inverter pair from the net of their buffer tree whose
driver stands nearest the select (``u_readout._029_``, ``u_retire_map._1120_`` and ``net23535``).

Changes
-------

From the sign-off's ``frozen`` check, against the 1.0 top's routed DEF:

================ =======
Figure           Value
================ =======
cells added      147
cells removed    36
cells resized    0
cells moved      0
nets rerouted    433
================ =======

Ports, pins, pin order, outline and clock tree are unchanged. Placed cells went from 41,864 to 41,975.

Slack
-----

Worst slack of each path group before (1.0 top, variant ``eco``) and after (variant ``free_readout``), from the
flow's extraction (``make eco-paths``), in ps:

============================================ ========= ========= ======== ========
Path                                         setup SS  setup SS  hold FF  hold FF
                                             before    after     before   after
============================================ ========= ========= ======== ========
far tile (``u_tile_3``) ``ro_data`` to
``map_data``                                 +102.7    +102.5    +175.8   +175.8
``u_tile_7`` ``ro_data`` to ``map_data``     +137.9    +137.9    +195.7   +195.7
other six tiles to ``map_data``, worst       +230.3    +230.3    +98.5    +98.5
retirement map to ``map_data``               +77.8     +36.7     +151.9   +168.4
free counts to ``map_data``                  (none)    +408.3    (none)   +181.4
free counts to their own update              +290.6    +280.9    +56.5    +56.6
free counts to ``dec_ready_q``               +565.0    +554.5    +75.1    +80.1
``dec_ready_q`` to the port                  +189.7    +189.1    +83.4    +83.4
the 15 APB registers of the copied cones     +905.9    +894.0    +15.9    +10.8
whole top                                    +35.1     +35.0     +9.7     +9.7
============================================ ========= ========= ======== ========

The retirement map's path lost 41 ps to the AO21 and to the pins added on the ``ro_index`` trees, and is now the
worst register path of the top. The far tile's path, which was -195 ps at placement and is closed only by
repair, moved by 0.2 ps. The count paths to ``map_data`` have over 400 ps to spare, and the counts' own paths (the update loop and ``dec_ready_q``) lost about 10 ps to the added inverter pins. The sign-off's own timing gives setup
+40.8 ps (1.0: +44.7 ps) on ``u_readout.ro_index[3]`` to ``map_data[7]`` and hold +9.1 ps (1.0: +9.1 ps) at FF,
in both modes.

Power and drop
--------------

At the workload of the patched testbench (``test=workload``) the top draws 55.34 mW (1.0: 55.32 mW). The static
drop is 1.124% on VDD and 0.962% on VSS (1.0: 1.123% and 0.961%), against 1.8%.

What failed on the way
----------------------

- The first estimate timed every net from the placement, and the retirement map's path read -226 ps. The start's
  extracted parasitics now stand for every net that the ECO leaves alone, and only new nets are estimated.
- The first inverters of ``tile[0]`` and ``ro_index`` stood at the select, which hung a 180 um spur on the
  ``ro_index[1]`` register's own net: after routing the retirement map's path read -185.9 ps and the far tiles'
  -67 ps. They
  were first moved to the registers, which cost 15 ps on the register's output, and then to the buffer tree's
  nearest net.
- A NAND-NAND branch on inverted counts cost the retirement map's path 70 ps (+7.9 ps). An AO21 on counts
  through inverters cost 41 ps.
- A cell and a net of the same name (``eco_free_readout_flags_count0``) stopped the sign-off's netlist reader;
  the ECO's nets now carry ``net`` in their names.
- Repair moved one start cell (``u_int_free_list._5095_``, 0.2 um) and some start fill, and the first sign-off
  failed the goal ``cells_moved`` at most 0. Every start cell is now locked from the first placement of the new
  cells to the last, through the repair.
- With a hold margin of 10 ps, hold repair aimed at released scan links that have 9 to 10 ps and added 9
  buffers. The released paths are signed off, so the margin is now 0. The copied cones keep +10.8 ps of hold at FF
  after extraction (1.0: +15.9 ps), above the top's worst of +9.1 ps.

Not checked
-----------

- DRC ran on the sign-off's sample, 101 of the top's 504 windows, as in release 1.0.
- The three mutants that survive are those of release 1.0 (see the verification document); no new one survives.
- The whole ``make signoff`` from a clean checkout is recorded separately in the README.
