Standalone mode constraints for the hand-off views
==================================================

The mode constraints of both levels (``constraints/{rename_tile,rename}_{func,shift}.sdc``) set their port
budgets against the built tree's mean clock arrival through the sign-off's SDC helper, which returns
``-clock clk -reference_pin PIN`` for the register nearest the mean at every loaded corner. Chip integration does
not have the helper, so ``make views-sdc`` now writes each mode's constraints with those words written out, and
``make views`` hands over these files in place of the raw ones. ``make check-views-sdc`` loads each written file in
a plain OpenSTA session and compares its worst paths with a session that loads the original through the helper.
All four files load with no warning and time the same worst paths at the same slack.

Runs
----

The scripts are those of commit 3f4e2c9. The databases are those of the clean build of commit 7b21b56 (written
at 11:32 for the tile and 11:43 for the top): the tile's ``base`` results (``6_final.v``,
``6_final.spef`` and its Liberty views ``rename_tile_slow.lib`` and ``rename_tile_fast.lib``, which the top reads
as a macro) and the top's ``eco`` results (``6_final.v``, ``6_final.spef``). Every session loads both corners
(SS and FF libraries of the kit, the same files as the layout) and reads the SPEF at each corner before the
constraints and again after them. The commands were::

   make -j4 views-sdc VIEWS=build/views_sdc/views VIEWS_TILE_RESULTS=$TILE VIEWS_TOP_RESULTS=$TOP
   make check-views-sdc VIEWS=build/views_sdc/views VIEWS_TILE_RESULTS=$TILE VIEWS_TOP_RESULTS=$TOP
   make check-views-sdc-fault VIEWS_TILE_RESULTS=$TILE

with ``TILE`` and ``TOP`` the two results folders. Writing the four files took 3 minutes 15 seconds with four
sessions side by side, and the four checks took 11 minutes 40 seconds, two sessions at a time.

Reference pins
--------------

============ ===== ========= =========================================================
Level        Mode  Clock     Reference pin
============ ===== ========= =========================================================
rename_tile  func  clk       ``u_ready.ready_int[49]$_SDFF_PP1_/CLK``
rename_tile  shift clk       ``u_ready.ready_vec[125]$_SDFF_PP1_/CLK``
rename       func  clk       ``u_retire_map.g_entry[6].stored_tag[7]$_SDFF_PP0_/CLK``
rename       func  apb_pclk  ``u_apb.u_reset_sync.stages[0]$_DFF_PN1_/CLK``
rename       shift clk       ``u_ingress.in_dst_write[0]$_SDFF_PP0_/CLK``
rename       shift apb_pclk  ``u_apb.u_reset_sync.stages[0]$_DFF_PN1_/CLK``
============ ===== ========= =========================================================

The generator takes the words that the helper gave inside the constraints, then asks the helper again once the
SPEF has been read a second time, and stops if the pin moved. It did not move in any of the four.

The helper also propagates every clock when the tree is built, and a plain session does not. Each written file
therefore sets ``set_propagated_clock`` on the same clocks just before the first budget line. A copy of the tile's
functional file without that line was checked once: three of its four worst paths differed and the slow setup
slack read 47.01 ps instead of 35.26 ps.

One pin for both corners
------------------------

The sign-off times each corner in a session of its own, where the helper takes the register nearest that
corner's mean alone. It also runs in openroad, where the helper leaves macros out of the sinks. In OpenSTA it
cannot tell them apart and counts the eight tiles' clock pins in the top (about 155 ps at SS against a mean of
286 ps). The generator prints both effects for each clock: the register that a one-corner session without the
macro pins would take, and how far the shared pin's arrival lies from it.

============ ===== ========= ====== ================================ ==================
Level        Mode  Clock     Corner Mean in this session (no macros) Shared pin from it
============ ===== ========= ====== ================================ ==================
rename_tile  func  clk       slow   142.26 ps                        +0.13 ps
rename_tile  func  clk       fast   80.02 ps                         -0.08 ps
rename_tile  shift clk       slow   139.52 ps                        -0.91 ps
rename_tile  shift clk       fast   79.50 ps                         +0.89 ps
rename       func  clk       slow   286.08 ps (286.24 ps)            -0.09 ps
rename       func  clk       fast   181.42 ps (181.51 ps)            -0.18 ps
rename       shift clk       slow   288.51 ps (289.66 ps)            -0.31 ps
rename       shift clk       fast   186.70 ps (187.40 ps)            -1.59 ps
rename       both  apb_pclk  slow   56.32 ps                         +0.19 ps
rename       both  apb_pclk  fast   35.82 ps                         -0.19 ps
============ ===== ========= ====== ================================ ==================

The pin chosen with one corner loaded differs from the pin chosen with both in every case, and the registers
taken are listed in the generator's log (``build/views_sdc/LEVEL_MODE.log``). A positive figure moves every budget
of that clock later by that much against the sign-off's own session. An SDC carries no corner, so each file keeps
the one pin that the helper gives with both corners loaded, the register nearest the mean at both corners
together. Against the sign-off's one-corner sessions the budgets move by at most 0.18 ps in functional mode and
1.59 ps in shift mode. The largest is the top at FF in shift mode, where the helper counts 919 sinks of ``clk``
(6,285 in functional mode), so the eight tile pins move the mean by 1.15 ps at SS and 0.70 ps at FF. Both are
small against the 10 ps hold and 30 ps setup uncertainty.

Worst slacks
------------

Worst over the path groups, in ps, from ``make check-views-sdc``. Startpoint and endpoint matched for every group,
check type and corner (4 of 4 in each tile mode, 14 of 14 in each top mode).

============ ===== ====== ================ ================== ================ ==================
Level        Mode  Corner Setup, original  Setup, standalone  Hold, original   Hold, standalone
============ ===== ====== ================ ================== ================ ==================
rename_tile  func  slow   35.26            35.26              33.36            33.36
rename_tile  func  fast   157.25           157.25             12.23            12.23
rename_tile  shift slow   5501.59          5501.59            28.28            28.28
rename_tile  shift fast   5583.76          5583.76            12.23            12.23
rename       func  slow   37.68            37.68              28.81            28.81
rename       func  fast   264.76           264.76             9.70             9.70
rename       shift slow   715.53           715.53             28.81            28.81
rename       shift fast   908.99           908.99             10.14            10.14
============ ===== ====== ================ ================== ================ ==================

The top's worst setup in shift mode is the core reset's crossing into the APB domain, under the
``set_max_delay`` from ``clk`` to ``apb_pclk`` (path group ``path delay``). Its slow hold in both modes is
``apb_presetn`` into the APB reset synchronizer (group ``asynchronous``). The tile's slow setup in functional
mode starts at ``wk_tag[50]`` and its slow hold at ``bc_dst_tag[7]``, so the reference pin sets both.

The original session of the top's functional mode prints ``Warning 1010: No common period was found between
clocks clk and apb_pclk``. The helper times the design while the constraints are half read, before the crossing
exceptions. The written file does not give it.

Bad input
---------

``tests/cases/standalone_unmatched_port.sdc`` is the tile's functional file with the lane index ports misnamed
(``lane_index*``). The check fails on it::

   FAIL standalone SDC: warning in the standalone constraints: Warning 366: standalone_unmatched_port.sdc line 34, port 'lane_index*' not found.
   fault caught: standalone SDC: warning

Its worst paths still matched, so only the warning caught it.

Not checked
-----------

The sign-off command was not run on the written files, and its one-corner openroad sessions were not repeated;
the figures in the pin table come from the helper's own latencies in OpenSTA. ``make views`` itself was not run,
since it rebuilds the layout first. The fault case names a register of this tile layout, so on a later layout it
also fails on that pin. The kit's RVT SIMPLE library at FF is a link to a newer release whose arcs differ from the
SS library, and OpenSTA warns about them (Warning 1111) while linking, before any constraint is read.

Views of the release
--------------------

``make views`` was then run in the clean build's own checkout (commit a9cd0f2, databases of commit 7b21b56) and wrote every view of both levels in 17 minutes, the top's timing views included. ``make check-views-sdc`` on the four standalone files it wrote took 13 minutes and passed:

::

   PASS standalone SDC: 4 worst paths alike, no warning
   PASS standalone SDC: 4 worst paths alike, no warning
   PASS standalone SDC: 14 worst paths alike, no warning
   PASS standalone SDC: 14 worst paths alike, no warning

The flow's own written constraints (``6_final.sdc``), which that run still copied as ``LEVEL.sdc``, are no longer handed over since commit 0f5cfd5.

Release 1.6: one file for each mode and corner
----------------------------------------------

The files above count from one reference pin for both corners, and in the top's shift mode that pin was a spare
flop's clock pin (``spare_r1c03_SDFHx1_1``), which a later ECO may use. From release 1.6 on, ``make views-sdc``
times one corner a session, as the sign-off does, and writes ``<level>_<mode>_<slow|fast>.sdc`` with the
reference's early and late arrival at that corner as numbers (``core_early``, ``core_late``, and ``apb_`` likewise),
so that no register is named (integration notes, section Timing budgets). Form (a), a functional register within
1 ps of the reference at both corners, was looked for first: for the tile's functional mode no register is within
1 ps at SS and FF together (the nearest 1.10 ps).

``make check-views-timing`` times the views' netlists and parasitics (release 1.5 files) with the eight files, one
corner a session, and compares the worst slack of each port group (by interface prefix, inputs and outputs apart,
setup and hold apart) with the project's constraints through the helper in a session of the same corner: 88 groups
on each level, every difference within 0.001 ps; the top's ``rst_n`` hold in functional mode has no path by the
constraints' false path and is allowed none. ``make check-views-timing-fault`` gives the tile's functional SS file
the arrivals of a register about 3 ps later, and the check fails on it (``func slow setup in wk_: slacks differ by
-3.061 ps``). ``make check-views-sdc`` passes on all eight files.

The check times in OpenSTA with the helper on the views' parasitics; the sign-off itself times in its own session
with its own extraction, where the helper picks other registers (at SS ``u_int_free_list.g_bank[2].g_row[15]
.stored_tag[6]`` at the top and ``u_map.g_entry[5].stored_tag[7]`` in the tile), so the handed-over numbers are
those of the views, not the sign-off's own.
