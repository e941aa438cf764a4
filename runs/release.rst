Release runs
============

Release 1.0 is commit e27aaa3, release 1.1 commit d2b9678. Releases are named by commit, and no tag is kept. A release is rebuilt from a clone at its commit by ``make signoff``.

Release 1.0 figures
-------------------

Every figure below comes from one ``make signoff`` of commit 7b21b56 on a fresh clone (run record Clean sign-off of both levels), unless the row names another run. The release commit's own ``make signoff`` and its ``--release`` runs are recorded below, with the same figures.

================================= ============================= ============================================ ===========================================
Target                            Limit                         Measured                                     Run
================================= ============================= ============================================ ===========================================
throughput                        8 ops a cycle (7.2 G ops/s)   8.000 ops a cycle                            sign-off ``bench``, ``test=workload``
latency, decode to dispatch       at most 4 cycles              4 cycles                                     sign-off ``bench``, ``test=workload``
tile sign-off                     SIGNOFF PASS                  SIGNOFF PASS, outline goal met               clean run
top sign-off                      SIGNOFF PASS                  SIGNOFF PASS, outline goal met               clean run
release bars, both levels         SIGNOFF PASS with --release   SIGNOFF PASS at both levels, nothing raised  runs/release.rst
die outline                       at most 49,900.7 um²          279.18 x 178.74 um, 49,900.6 um²             sign-off ``goals``
tile outline                      at most 4,060.3 um²           63.72 um square, 4,060.2 um²                 sign-off ``goals``
tile setup and hold, both modes   0 ps at SS and FF, 5% OCV     +40.9 ps setup, +11.4 ps hold                sign-off ``slack``
top setup and hold, both modes    0 ps at SS and FF, 5% OCV     +44.7 ps setup, +9.1 ps hold                 sign-off ``slack``
flat setup and hold, both levels  0 ps                          +42.9 ps setup, +9.1 ps hold                 ``make check-flat-timing``
insertion delay, flat             at most 600 ps                328.2 ps at SS                               ``make check-clock-tree``
skew, flat                        at most 100 ps                30.6 ps at SS, 21.9 ps at FF                 ``make check-clock-tree``
SLVT share                        at most 25% of cells          10.4% of the placed cells                    ``make check-vt``
tile utilization at the floorplan 54%                           53.6%                                        ``make check-utilization``
channels between tiles            at most 10 um                 8.10 um                                      ``make check-channels``
static IR drop, tile              0.6% at workload power        0.312% VDD (column 2), 0.264% VSS (column 3) runs/tile_ir_columns.rst, every column
static IR drop, top               1.8% at workload power        1.123% VDD, 0.961% VSS                       sign-off ``ir``
IR drop, both levels, 1.25 x peak 3% per rail                   1.793% VDD, 1.531% VSS                       ``make check-ir``, runs/tile_ir_columns.rst
power at the peak workload        (none)                        55.3 mW, tiles 8 x 4.32 mW                   sign-off ``power``
coverage                          90% lines and branches        99.3% lines, 95.6% branches                  sign-off ``coverage``
mutants                           26 of 30, 14 of 20 in control top 28 of 30, 19 of 20; tile 30 of 30        sign-off ``mutants``
cells, tile                       estimate 22,000               18,296 placed; 16,603 synthesized            ``flow/count_cells.tcl`` on the routed tile
cells, top                        estimate 14,000               41,864 placed; 22,937 synthesized            ``flow/count_cells.tcl`` on the routed top
cells placed in total             estimate about 190,000        188,232 (8 tiles and top)                    as above
================================= ============================= ============================================ ===========================================

Placed cells count every instance of the routed database but taps, fill and the tiles themselves: logic, scan flops, port buffers, the clock tree and the repair buffers. A tile has 15,438 logic cells, 1,025 scan flops, 509 port buffers, 101 clock buffers and 1,223 repair buffers, with 698 taps and 19,015 fill and decap cells apart. The top has 16,682 logic and tie cells, 6,340 flops, 656 port buffers, 890 clock buffers and 17,296 repair buffers, most of them repeaters on the spine's long buses and hold buffers, with 1,406 taps and 48,869 fill cells apart. The trial synthesis corrected the first estimate to 16,603 cells a tile, 22,914 at the top and 155,738 placed, before scan, tree and repair (runs/trial_synthesis.rst).

Release 1.0 sign-off runs
~~~~~~~~~~~~~~~~~~~~~~~~~


``signoff run --release`` was run once on each level, on the databases of the clean ``make signoff`` of commit 7b21b56 (run record Clean sign-off of both levels). The tile's run used the configuration of commit 7b47a70 and the top's that of commit 9d394f9. Both differ from the clean run's only in how the tile's drop sources are given, one file for each tile column with column 2 as the default, and column 2's points are the same. The tile's run took 34 minutes at four jobs and the top's 55 minutes at eight, beside other runs.

::

   SIGNOFF PASS rename_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rename: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars raised nothing. Every check of either run has the same items, results and notes as the clean run's, and the report of each says ``"release": true``. The outline goals passed in both (``die_area_um2 | 4060.2 (at most 4060.3)`` and ``49901 (at most 49901)``), and the top's ``levels`` check read the tile's whole run of the clean build.

Not covered by the release bars on this kit: the DRC deck ran on the same sample of windows as in the clean run (36 of the tile's 49, 101 of the top's 504). Further draws are in the run record DRC windows beyond the sample.

The release commit's own sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` was then run on a fresh clone of commit e27aaa3, the commit that declares release 1.0, with an empty build folder. It took 87.9 minutes (5,275 s) and every step passed:

::

   rename_tile 0
   rename 0
   floorplan 0
   checks 0
   SIGNOFF PASS rename_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rename: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of both sign-off reports equals the clean run's of commit 7b21b56, and the project's checks printed the same lines. The commits after e27aaa3 up to c8d8d39 change only run records and the README.

Sign-off of c8d8d39
~~~~~~~~~~~~~~~~~~~

A third ``make signoff THREADS=8`` was run on a fresh clone of commit c8d8d39 with an empty build folder. It took 71 minutes. Both levels gave SIGNOFF PASS, and the floorplan check and ``make checks`` passed. The lock check was not applicable at either level, because the clone had no lock beside it.

Every figure equals the README's:

=============================================== ========== ==========
Figure                                          Tile       Top
=============================================== ========== ==========
setup slack, both modes and corners             +40.9 ps   +44.7 ps
hold slack, both modes and corners              +11.4 ps   +9.1 ps
static drop on VDD at workload power            0.312%     1.123%
placed cells                                    18,296     41,864
=============================================== ========== ==========

Flat timing gave +42.90 ps setup and +9.14 ps hold, the drop summed over both levels at 1.25 times peak power was 1.793% of VDD, and the power at the peak workload was 55.32 mW.

Release 1.1
-----------

Release 1.1 is commit d2b9678. It added FREE to the routed 1.0 top by a functional ECO (run record of the release 1.1 ECO). The figures below come from its ``make signoff`` on a fresh clone, recorded after the table.

================================= ============================= ============================================ ===========================================
Target                            Limit                         Measured                                     Run
================================= ============================= ============================================ ===========================================
ECO sign-off                      SIGNOFF PASS                  SIGNOFF PASS, also with --release            ``signoff/rename_free_readout.toml``
frozen ports, pins, outline, tree unchanged                     unchanged; 147 cells added, 36 removed,      sign-off ``frozen``
                                                                none moved, 433 nets rerouted
cells moved                       at most 0                     0                                            sign-off ``goals``
top setup and hold, both modes    0 ps at SS and FF, 5% OCV     +40.8 ps setup, +9.1 ps hold                 sign-off ``slack``
retirement-map readout path       0 ps                          +36.7 ps at SS (1.0: +77.8 ps)               ``make eco-paths``
far-tile readout path             0 ps                          +102.5 ps at SS (1.0: +102.7 ps)             ``make eco-paths``
flat setup and hold, both levels  0 ps                          +40.7 ps setup, +9.1 ps hold                 ``make checks-free-readout``
insertion delay and skew, flat    600 ps, 100 ps                328.2 ps, 30.6 ps at SS (as 1.0)             ``make checks-free-readout``
static IR drop, top               1.8% at workload power        1.124% VDD, 0.962% VSS                       sign-off ``ir``
IR drop, both levels, 1.25 x peak 3% per rail                   1.795% VDD, 1.526% VSS                       ``make checks-free-readout``
power at the peak workload        (none)                        55.34 mW (1.0: 55.32 mW)                     sign-off ``power``
coverage                          90% lines and branches        99.3% lines, 95.8% branches                  sign-off ``coverage``
mutants                           26 of 30, 14 of 20 in control 28 of 30, 19 of 20                           sign-off ``mutants``
cells, top                        (none)                        41,975 placed (1.0: 41,864)                  sign-off ``placement``
================================= ============================= ============================================ ===========================================

Release 1.1 sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is commit d2b9678. ``make signoff THREADS=8`` was run on a fresh clone of it with an empty build
folder (under /var/cache, with the lock beside the clone). It built both 1.0 levels, signed them off and ran the
floorplan check and ``make checks``, then made the ECO (``make eco``), signed off ``rename_free_readout`` and ran
``make checks-free-readout``. It took 118 minutes (19:06 to 21:04), and every step passed:

::

   rename_tile 0
   rename 0
   floorplan 0
   checks 0
   eco 0
   rename_free_readout 0
   checks-free-readout 0
   SIGNOFF PASS rename_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rename: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rename_free_readout: 31 passed; not applicable: antenna, rebuilt, faults

Every figure of the two 1.0 reports equals that of the clean run of commit 7b21b56, and every figure of the
ECO's report equals that of its recorded run (run record of the release 1.1 ECO); only the simulator's run time
differs. The ``record`` check of ``rename_free_readout`` compared its figures with ``runs/signoff.csv`` and passed.
The 1.0 top ran with its shared settings moved to ``signoff/rename_top.toml``, which changed none of its items.

The project's checks on the ECO's database gave:

================================ ==========================================================
Check                            Result
================================ ==========================================================
flat timing, func SS             +40.73 ps setup, +28.19 ps hold
flat timing, func FF             +248.91 ps setup, +9.14 ps hold
flat timing, shift SS and FF     +724.21 and +915.36 ps setup, +28.19 and +9.14 ps hold
clock tree                       insertion 328.2 ps, skew 30.6 ps at SS; 21.9 ps at FF
SLVT share                       10.4% of the top's 41,975 cells, 7.5% of 188,343 placed
drop summed at 1.25 x peak       VDD 0.312 + 1.124 = 1.436%, 1.795%; VSS 1.221%, 1.526%
scan shift                       27 chains, 14,536 flops, shift as traced
reset X                          0 unknown of 48 samples on the patched RTL, the reference
                                 netlist and the ECO's layout netlist
================================ ==========================================================

``signoff run --release`` of ``rename_free_readout`` was run on the ECO's database of commit a9e4f2c in the main
build, which equals the clean run's, at six jobs beside the clean run: SIGNOFF PASS, 31 passed, nothing raised.

A fresh clone of d2b9678 also passed ``.ci/run`` (run record CI). The commits after d2b9678 change run records,
documents and the ECO's path report (two more rows, run on the same databases), and nothing that the sign-off
reads.

``make views THREADS=8`` was then run in the same clone. It wrote the 24 hand-off files in 25 minutes: the tile's
and the 1.0 top's eight views each as before, and the 1.1 top's as ``rename_free_readout.gds``, ``.lef``, ``.v``,
``.spef``, ``_slow.lib``, ``_fast.lib``, ``_func.sdc`` and ``_shift.sdc``. The standalone checks of the 1.1 top's
two SDC files (``make check-views-sdc-rename_free_readout-func`` and ``-shift``) were run on the ECO's database in
the main build before the release and passed with no warning and the same 14 worst paths; they were not run
again on this clone.

Release 1.2
-----------

Release 1.2 is commit 03beca0. It builds the 1.1 function from ``rtl/`` and ``tb/``, with the top's repair recovered (run record of the release 1.2 recovery), and the same outline, pins, tiles and clock entry. ``make signoff THREADS=8`` was run on a fresh clone of it with an empty build folder under /var/cache, with the lock beside the clone. It took 85 minutes, and every step passed:

::

   rename_tile 0
   rename 0
   floorplan 0
   checks 0
   SIGNOFF PASS rename_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rename: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile was built again from the release 1.0 RTL and scripts: its routed DEF, netlist, LEF and the three timing views are byte for byte those of the clean 1.0 build of commit 7b21b56, and its sign-off figures are 1.0's (+40.9 ps setup, +11.4 ps hold, 0.312% drop on VDD, 4.317 mW, 18,296 placed cells). The lock check passed at both levels.

============================================= ======================== =========================
Figure                                        Release 1.2              Release 1.1
============================================= ======================== =========================
repair buffers in the top                     7,992                    17,296 (1.0)
placed cells, top                             33,533                   41,975
placed cells, 8 tiles and top                 179,901                  188,343
top's own power at the peak workload          17.15 mW                 about 20.8 mW
power of the repair buffers                   4.28 mW                  9.86 mW (1.0)
power at the peak workload, block             51.68 mW                 55.34 mW
setup slack at SS, sign-off, both modes       +47.6 ps                 +40.8 ps
hold slack at FF, sign-off, both modes        +11.5 ps                 +9.1 ps
hold slack at SS, sign-off, both modes        +31.9 ps                 +28.2 ps
flat timing, setup and hold, both levels      +46.9 ps, +11.5 ps       +40.7 ps, +9.1 ps
insertion delay and skew, flat, SS            337.5 ps, 27.0 ps        328.2 ps, 30.6 ps
skew, flat, FF                                24.3 ps                  21.9 ps
SLVT share, top and placed total              8.6%, 7.0%               10.4%, 7.5%
static drop, top, at workload power           0.877% VDD, 0.787% VSS   1.124% VDD, 0.962% VSS
drop summed with the tile, 1.25 x peak        1.486% VDD, 1.307% VSS   1.795% VDD, 1.526% VSS
scan shift                                    27 chains, 14,536 flops  27 chains, 14,536 flops
============================================= ======================== =========================

The repair buffers by step and class, with their power at the peak workload (``make pnr-buffer-classes`` on the release build):

::

   class                                    place  cts_setup  cts_hold  grt_hold  route_hold  total  slvt  power_uw
   scan links                                  27         22       577       716         786   2128     2      91.5
   scan enable                                 31          8         1         0           0     40     7       0.3
   hold at the tile boundary                    0          0         1         3           0      4     0       0.2
   hold at the ports                            0          0       926       488         242   1656     0     220.0
   hold on spine register pairs                 0          0        46       207          20    273     0      30.0
   decode port wires                           17         16         0         0           0     33     7      18.7
   dispatch port wires                         13          5         0         0           0     18    15       0.5
   retire, wakeup and flush port wires          1          2         0         0           0      3     0       2.5
   APB and other port wires                     4          0         0         0           0      4     0       0.0
   spine bus: map writes                      454        166         0         0           0    620   184    1022.6
   spine bus: flag writes                     332         83         0         0           0    415   162     483.0
   spine bus: wakeups                         808        188         0         0           0    996   523    1264.0
   spine bus: restore                         357         82         0         0           0    439   110     239.6
   spine bus: readout                          36          4         0         0           0     40    14       0.2
   spine bus: lane operands                     1          5         0         0           0      6     0       4.1
   spine bus: tile control                     19          3         0         0           0     22    10       0.5
   retire frees and counts, retirement map    991        135         0         0           0   1126   120     875.4
   other spine logic                          104         65         0         0           0    169    42      31.7
   total                                     3195        784      1551      1414        1048   7992  1196    4284.9

``signoff run --release`` of both levels was then run on the same databases, beside each other at four and six jobs: both gave SIGNOFF PASS with nothing raised, and each report says ``"release": true``.

::

   SIGNOFF PASS rename_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rename: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not covered by the release bars on this kit: the DRC deck ran on its sample of windows, 36 of the tile's 49 and 101 of the top's 504.

The first candidate, commit dc2ed00, passed both sign-offs and ``make checks`` in the same way, but the floorplan check failed on a 65-pin net of the top's scan enable tree at placement (its limit is 64 pins): without the crosstalk buffering, repair had left one net of the tree with 64 loads. The top's repair now keeps every net but the clocks at 63 loads (``TOP_MAX_FANOUT``), which is the only change of the build between the two commits (the others are run records and documents), and the record rows of ``runs/signoff.csv`` that dc2ed00 brought (the --record run of commit 1180dc7's layout) held within 2% for the release.

``make views THREADS=4`` was then run in a second clone of 03beca0 with a copy of the release build, while the ``--release`` runs still read the first. It wrote the 16 hand-off files in 19 minutes, the tile's eight and the 1.2 top's eight (``rename.gds``, ``.lef``, ``.v``, ``.spef``, ``_slow.lib``, ``_fast.lib``, ``_func.sdc`` and ``_shift.sdc``). Its call of the top's clock ECO step gave a final DEF byte for byte that of the release build. ``make check-views-sdc`` on that clone loaded the four standalone constraint files with no warning, each timing the same worst paths as the project's constraints (4, 4, 14 and 14 paths).

Release 1.3
-----------

Release 1.3 is commit 644c392 (its release run is at the end of this section). It adds spare cells to both levels (run record of the release 1.3 spare cells) with the 1.2 function, RTL and testbench, and the same outlines, pins and clock entry. The candidate before it, commit 63f77a7, had a full release run: ``make signoff THREADS=8`` on a fresh clone with an empty build folder under /var/cache, with the lock beside the clone. It took 84 minutes, and every step passed:

::

   rename_tile 0
   rename 0
   floorplan 0
   checks 0
   SIGNOFF PASS rename_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rename: 30 passed; not applicable: frozen, antenna, rebuilt, faults

============================================= ======================= =======================
Figure                                        Release 1.3             Release 1.2
============================================= ======================= =======================
spare cells, tile                             264 in 12 clusters      none
spare cells, top                              528 in 24 clusters      none
spare share of the placed cells, tile, top    1.45%, 1.61%            none
worst register to cluster, tile, top          17.78 um, 24.12 um      none
worst APB and event register to cluster       23.50 um, 23.32 um      none
repair buffers in the top                     7,311                   7,992
placed cells, tile, without spares            18,265                  18,296
placed cells, top, without spares             32,750                  33,533
placed cells, 8 tiles and top, without spares 178,870                 179,901
tile power at the peak workload               4.351 mW                4.317 mW
top's own power at the peak workload          17.15 mW                17.15 mW
power at the peak workload, block             51.96 mW                51.68 mW
setup slack at SS, tile, top                  +42.2 ps, +20.8 ps      +40.9 ps, +47.6 ps
hold slack at FF, tile, top, both modes       +11.0 ps, +8.3 ps       +11.4 ps, +11.5 ps
hold slack at SS, tile, top, both modes       +34.9 ps, +22.0 ps      +29.6 ps, +31.9 ps
flat timing, setup and hold, both levels      +18.1 ps, +8.3 ps       +46.9 ps, +11.5 ps
insertion delay and skew, flat, SS            348.8 ps, 38.8 ps       337.5 ps, 27.0 ps
skew, flat, FF                                30.2 ps                 24.3 ps
SLVT share, tile, top and placed total        6.9%, 4.1%, 6.4%        6.7%, 8.6%, 7.0%
static drop, tile, at workload power          0.344% VDD, 0.281% VSS  0.312% VDD, 0.258% VSS
static drop, top, at workload power           0.876% VDD, 0.876% VSS  0.877% VDD, 0.787% VSS
drop summed with the tile, 1.25 x peak        1.525% VDD, 1.446% VSS  1.486% VDD, 1.307% VSS
scan shift                                    27 chains, 14,536 flops 27 chains, 14,536 flops
============================================= ======================= =======================

Both levels were rebuilt from the release 1.2 RTL and testbench, which the lock check passed at both levels. The spare cells are those of the implementation plan (section Spare cells), and ``make spare-report`` in ``make checks`` gave:

::

   PASS spare report: rename_tile, 264 spares in 12 clusters, share 1.45%, worst reach 17.78 um
   PASS spare report: rename, 528 spares in 24 clusters, share 1.61%, worst reach 24.12 um
     worst of 63 apb registers (u_apb.*): 23.50 um, u_apb.pready_q$_SDFF_PP0_ to r1c01
     worst of 491 events registers (u_events.*): 23.32 um, u_events.map_tag[45]$_DFF_P_ to r0c11

The four own checks that count scan flops reported the spares apart: the floorplan check 24 spare flops in the tile and 48 in the top, the scan-chain check 24 and 48, and flat timing 240 (eight tiles and the top). Flat setup slack is +18.1 ps, 1.9 ps short of the release's target of +20 ps, on the path from ``dec_valid`` to ``u_ingress.credits[0]`` (runs/final_reports.rst). That target was the only one missed. The top's worst clock slew, 59.3 ps at TT against the limit of 60, is at a spare flop's clock pin.

``make compare-pins`` compared the release build with the release 1.2 build of commit 03beca0: every one of the tile's 516 LEF pins with its outline, and every one of the top's 1,879 DEF pins with the die area, and none moved. The clock port ``clk`` is among them.

::

   516 pins compared (516 in the reference, 516 here), outline SIZE 63.72 BY 63.72
   PASS pin comparison: 516 pins and the outline of rename_tile.lef as in the reference
   1879 pins compared (1879 in the reference, 1879 here), outline UNITS 1000 DIEAREA ( 0 0 ) ( 279180 178740 )
   PASS pin comparison: 1879 pins and the outline of 6_final.def as in the reference

The repair buffers by step and class, with their power at the peak workload (``make pnr-buffer-classes`` on the release build of 644c392; on that of 63f77a7 the same but for the two delay cells, which were RVT there: 208 SLVT, 4244.8 uW):

::

   class                                    place  cts_setup  cts_hold  grt_hold  total  slvt  power_uw
   scan links                                  33         10       497       651   1191     0      60.8
   scan enable                                264         10         1         4    279    25       1.0
   hold at the tile boundary                    0          0         0         3      3     0       0.1
   hold at the ports                            0          0       941       984   1925     0     281.1
   hold on spine register pairs                 0          0        34       156    190     3      18.8
   decode port wires                           32         10         0         0     42     7      23.6
   dispatch port wires                         11          3         0         0     14     5       0.2
   retire, wakeup and flush port wires          2          1         0         0      3     0       2.7
   APB and other port wires                     6          0         0         0      6     0       0.3
   spine bus: map writes                      438        180         0         0    618    28    1051.5
   spine bus: flag writes                     313         95         0         0    408    16     466.1
   spine bus: wakeups                         888        146         0         0   1034    37    1276.8
   spine bus: restore                         355         95         0         0    450    42     229.6
   spine bus: readout                          32         11         0         0     43     2       0.1
   spine bus: lane operands                     1          0         0         0      1     0       0.3
   spine bus: tile control                      8          3         0         0     11     2       0.1
   retire frees and counts, retirement map    772        139         0         0    911    20     804.1
   other spine logic                          101         81         0         0    182    23      27.7
   total                                     3256        784      1473      1798   7311   210    4244.9

``signoff run --release`` of the tile passed on the 63f77a7 build (SIGNOFF PASS, 28 passed). The top's run was stopped before its end, when the flat setup miss had been found.

Two candidates came before. Commit 0c99bf2 passed both sign-offs, the floorplan check and ``make checks`` in 83 minutes (flat +34.1 ps setup, +8.3 ps hold), but 11 of the top's spare flops sat on the nets to the tiles' clock pins, about 150 ps ahead of the top's registers (run record of the release 1.3 spare cells, section Clock of the top's spare flops). Commit 63f77a7 fixed that and missed the flat setup target.

Commit 644c392 adds the ECO step that moves hold delay cells on setup paths below 30 ps to SLVT (run record, section Flat setup slack). Before its release run ended, it was measured on a development build whose tile and top equal that commit's layout up to the ECO stage, with the ECO stage of 644c392 run on it:

========================================= ============================
Figure (development build of 644c392)     Value
========================================= ============================
delay cells moved to SLVT                 2 (``hold13922``, ``hold14673``)
setup slack at SS, top sign-off           +33.6 ps (63f77a7: +20.8 ps)
hold slack at FF and SS, top sign-off     +8.3 ps, +22.0 ps (unchanged)
flat timing, setup and hold               +28.7 ps, +8.3 ps (63f77a7: +18.1 ps, +8.3 ps)
``signoff run --release`` of the top      not a verdict: every check passed but ``levels`` and ``record``, which failed because the tile's report in that folder came from another build (its GDS differs in time stamps) and the tiles' power was then left out
========================================= ============================

The flat figures are those of ``make check-flat-timing`` on the sign-off's extraction of that build's top (its ``--release`` run) and of the tile of 63f77a7, which equals the tile of 644c392.

The release run of 644c392 (``make signoff THREADS=8`` on a fresh clone with an empty build folder) took 87 minutes, beside the development runs above, and every step passed:

::

   rename_tile 0
   rename 0
   floorplan 0
   checks 0
   SIGNOFF PASS rename_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rename: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat timing: worst setup slack 28.68 ps and hold slack 8.33 ps in 4 sessions
   PASS clock tree: insertion 348.8 ps (limit 600), skew 38.8 ps (limit 100) ...
   PASS IR drop: 1.525% on the worst rail, tile and top summed at 1.25 times the peak-workload power (limit 3%)
   PASS spare report: rename_tile, 264 spares in 12 clusters, share 1.45%, worst reach 17.78 um
   PASS spare report: rename, 528 spares in 24 clusters, share 1.61%, worst reach 24.12 um

Its routed tile and top equal those of the development build file for file (final DEFs compared). The top's sign-off gave +33.6 ps of setup at SS, +8.3 ps of hold at FF and +22.0 ps at SS, and 51.96 mW for the block at the peak workload, so the top's own power is 17.15 mW. Every other figure of the table above is unchanged from the 63f77a7 run, and the flat setup target is met.

``signoff run --release -j 8`` was then run on that build for both levels, one after the other, each into a folder of its own (``build/signoff/rename_tile.release`` and ``build/signoff/rename.release``). Both passed with nothing raised, and each report says ``"release": true``; the tile's took 22 minutes and the top's 45:

::

   SIGNOFF PASS rename_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rename: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make views THREADS=6`` was run in a second clone at 644c392 on a copy of that build, and wrote the 18 hand-off files in 16 minutes. The tile's views and both spare lists equal those of the 63f77a7 views (the tile's GDS apart from its time stamps); the top's netlist differs from 63f77a7's in the two delay cells of the ECO stage. ``make check-views-sdc`` passed on all four standalone mode constraints. ``make pnr-images`` and ``make ir-maps`` on the release build drew the committed pictures and drop maps again: the drop maps byte for byte, the three layout pictures with every pixel the same (ImageMagick ``compare -metric AE`` gave 0), as drawn before from the 63f77a7 build.

The record rows of ``runs/signoff.csv``, against which the sign-off's ``record`` check holds later runs, were then written from that build (``signoff run --only size,placement,routing,power,slack --record`` of both levels): they now carry the 1.3 release figures, where the tile's had been those of release 1.0 and the top's those of the 1.2 candidate 1180dc7.

The table of repair buffers has no column for hold repair on the detailed routes, which in release 1.2 added 1,048 buffers. That step repairs only below its margin of 7 ps (``TOP_ROUTED_HOLD_MARGIN``); on the routed top of 1.3 its own extraction read the worst hold at +8.07 ps and setup at +15.9 ps, and it added no buffer (the flow's detailed-route log of the release build). Hold repair on global routes added 1,798 buffers, against 1,414 in 1.2.

Release 1.4
-----------

Release 1.4 is commit 9585ee3. It holds ``dec_ready`` low while an error bit of STATUS is set, made on the routed 1.3 top by a metal-only ECO from the top's spare cells (run record of the release 1.4 ECO). The 1.3 RTL, testbench and layout scripts are unchanged; the patched sources and the ECO are built by make after the 1.3 levels, and the configuration ``rename_error_stop`` signs the ECO off against its frozen 1.3 start.

The release candidate before it, commit b320293, had a full release run: ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a fresh clone with an empty build folder under /var/cache, with the lock beside the clone. It took 71 minutes. Both levels gave SIGNOFF PASS with ``--release``, and the floorplan check, ``make checks`` and ``make checks-error-stop`` passed, but ``rename_error_stop`` failed its ``record`` check alone: a ``--release`` run needs the configuration's own rows in ``runs/signoff.csv``, and it had none. ``signoff run signoff/rename_error_stop.toml --record -j 8`` on that build (its own out folder) then passed, 30 checks in 23 minutes, and its 26 rows were committed in the release commit. Commit 5f2f861 between them added ``make drc-eco-region`` to ``make checks-error-stop``; the other commits between them change documents and records.

The release run of 9585ee3 (``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a fresh clone with an empty build folder under /var/cache, with the lock beside the clone) took 85 minutes, partly beside a CI run and a development ``make views``, and every step passed:

::

   rename_tile 0
   rename 0
   rename_error_stop 0
   floorplan 0
   checks 0
   checks-error-stop 0
   SIGNOFF PASS rename_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rename: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rename_error_stop: 31 passed; not applicable: antenna, rebuilt, faults
   PASS flat timing: worst setup slack 28.68 ps and hold slack 8.33 ps in 4 sessions              (1.3 levels)
   PASS flat timing: worst setup slack 29.30 ps and hold slack 8.33 ps in 4 sessions              (ECO)
   PASS clock tree: insertion 348.8 ps (limit 600), skew 38.8 ps (limit 100) ...                  (both)
   PASS IR drop: 1.525% on the worst rail, tile and top summed at 1.25 times the peak-workload power (limit 3%)
   PASS scan shift: 27 chains of rename shift as traced (61 to 628 flops, 14536 flops) from .../error_stop/6_final.odb, ...
   PASS spare report: rename, 525 unused spares in 24 clusters and 3 used as expected, share 1.60%, worst reach 24.12 um
   PASS mask comparison: rename, 10 masks change, all metal or via below M8 and V7: M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   not judged: 4 new markers of V5.M6.AUX.2, a via rule that the router's vias break all over the release (358 in the release's cut)
   PASS ECO region DRC: rename, no judged marker in the ECO's cut that the released cut lacks (13467 shared with it, 4 not judged, 2 of the release gone)

Each of the three sign-off reports says ``"release": true``; the ECO's ``record`` check held its 26 figures to the committed rows, and its ``frozen`` check found 0 cells added, removed, moved or resized and 8 nets rerouted, with ports, pins, pin order, outline, clock tree, placement, base layers and M8, M9, V7, V8 as in the 1.3 start. The floorplan check passed on the 1.3 top (98 passed) and on the ECO (98 passed). The top's sign-off gave +33.6 ps of setup at SS, +8.3 ps of hold at FF and +22.0 ps at SS in both modes, and 51.96 mW for the block, as the ECO's: the top's own power is 17.15 mW in both.

The routed tile, the 1.3 top and the ECO top of this run equal those of the candidate's run and of a development build file for file (final DEF, netlist and parasitics compared with ``cmp``; GDS equal apart from their time stamps). A build of 644c392 in a clone of its own (``make pnr-all``) gave the tile's DEF, netlist, parasitics, LEF and Liberty and the 1.3 top's DEF and netlist byte for byte, and the GDS apart from time stamps, so the tile and the ECO's start are those of release 1.3.

``make views THREADS=4`` on the development build (equal to the release build, as above) wrote the 18 files of the 1.3 levels and the ten of the ECO top in ``build/views/error_stop`` in 18 minutes; ``make views`` of 644c392 on its own build wrote the 1.3 set in 10 minutes. The tile's LEF, Liberty, netlist and parasitics are byte for byte those of 644c392, its GDS apart from time stamps, its standalone SDC files apart from the build path in their first comment line, and its spare list gains the columns ``state`` and ``function`` with every tile spare ``unused``. The ECO's spare list names the three used spares with their nets. ``make check-views-sdc`` passed on the four standalone constraints of the 1.3 levels and on the two of the ECO top, each with the same worst paths as the project's constraints. ``make eco-image`` drew the committed picture again with every pixel the same (ImageMagick ``compare -metric AE`` gave 0).

``.ci/run`` on a fresh clone of 9585ee3 with an empty HOME passed in 381 seconds, beside the release run: the function checks of both levels, the bench of ``rename_error_stop`` on the patched sources, synthesis, the tile's flow through placement with its checks and both early sign-offs. The faults of the new checks (``spare-report-fault``, ``compare-masks-fault``, ``drc-eco-region-fault``, ``check-placed-error-stop-fault``) were run on the development build and each was caught; the rest of ``make check-faults`` was not run again for 1.4.

The commits after 9585ee3 change documents and records, except 37f46c2, which moves the file reading of ``make compare-masks`` and ``make drc-eco-region`` into one module; on the development build both gave the results above again, and both faults were caught.

Release 1.5
-----------

Release 1.5 builds the function of release 1.4 from its sources, with both levels laid out again and timed under the
layout tool's coupling model (run record runs/crosstalk.rst). Its first commit (baa6a4c) folds the release 1.4 patches
into the sources and takes the 1.4 ECO off the main line, so ``make signoff`` builds the 1.5 function from sources and
no longer makes or judges ``rename_error_stop``; release 1.4 is rebuilt from a clone at 9585ee3, as above. The targets
of release 1.5 under coupling, the tile's power and the top's repair buffers are missed and stay in
``signoff/pending``, each with its best figure and what limits it; the release goes on with them, as the release's
issue allows after three kinds of attempt.

The release candidate, commit 640d71c, had a full run: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh
clone with an empty build folder under /var/cache, with the lock beside the clone and an empty HOME. It took 36
minutes, and wrote the record rows now in ``runs/signoff.csv`` (the tile's unchanged, the top's new):

::

   rename_tile 0
   rename 0
   floorplan 0
   checks 2
   SIGNOFF PASS rename_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rename: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS scan shift: 27 chains of rename shift as traced (61 to 628 flops, 14536 flops)
   PASS flat timing: worst setup slack 91.54 ps and hold slack 10.41 ps in 4 sessions
   PASS SLVT share: at most 18.8% of cells (limit 25%)
   PASS clock tree: insertion 330.1 ps (limit 600), skew 29.2 ps (limit 100)
   PASS IR drop: 1.611% on the worst rail, tile and top summed at 1.25 times the peak-workload power (limit 3%)
   PASS spare report: rename_tile, 264 spares in 12 clusters, share 1.33%, worst reach 17.63 um
   PASS spare report: rename, 528 spares in 24 clusters, share 1.47%, worst reach 23.95 um
   FAIL crosstalk: top_func_slow: setup slack under coupling -46.9 ps, below +0.0 ps    (and 12 more sessions)
   failed: check-crosstalk

``make checks`` failed on ``check-crosstalk`` alone; every other own check passed. The final DEF, netlist and
parasitics of both levels equal those of run E13 byte for byte (``cmp``), and the check's table equals E13's. ``make
compare-pins PINS_REFERENCE=`` the release 1.3 build (a clone of 644c392) passed on the same build: 516 tile pins and
1,879 top pins and both outlines as in 1.3. ``make level-coupling`` on it: 79,630 um of the top's M7 over the tiles,
330,084 crossings with tile M6 signal wires, 291.5 um of the top's M4 and M6 beside 341 tile edge wires.

================================================ ======================== ========================
Figure                                           Release 1.5 build        Release 1.4
================================================ ======================== ========================
setup at SS: tile, top sign-off; flat            +77.9, +92.6; +91.5 ps   +42.2, +33.6; +29.3 ps
hold at FF: tile, top sign-off; flat             +14.1, +10.4; +10.4 ps   +11.0, +8.3; +8.3 ps
setup at SS under coupling: tile, top; flat      -77.4, -46.9; -25.4 ps   not run
hold at FF under coupling: tile, top; flat       +0.0, -40.2; -35.8 ps    not run
hold at SS under coupling: tile, top; flat       -13.9, -53.0; -42.0 ps   not run
hold under coupling, shift mode, top: FF, SS     -53.3, -61.2 ps          not run
worst clock slew at TT: tile, top                48.5, 26.7 ps            59.3 ps (top)
insertion, skew (flat, SS)                       330.1, 29.2 ps           348.8, 38.8 ps
IR drop, both levels at 1.25 x peak              1.611%                   1.525%
power at the peak workload: block, tile, top's   57.58, 4.87, 18.64 mW    51.96, 4.351, 17.15 mW
own
repair buffers in the top                        9,992                    7,311
spares, reach                                    264, 528; 17.63, 23.95   264, 528; 17.8, 24.1 um
                                                 um
scan chains                                      27, 14,536 flops         27, 14,536 flops
================================================ ======================== ========================

The release commit's own run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is commit 27df9a6, which adds to the candidate the record rows and documents; the layout scripts, sources
and constraints are those of 640d71c. ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` was run on a fresh clone of it
with an empty build folder under /var/cache, with the lock beside the clone and an empty HOME. It took 38 minutes,
partly beside a CI run and the views of the candidate's build:

::

   rename_tile 0
   rename 0
   floorplan 0
   checks 2
   SIGNOFF PASS rename_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rename: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat timing: worst setup slack 91.54 ps and hold slack 10.41 ps in 4 sessions
   PASS clock tree: insertion 330.1 ps (limit 600), skew 29.2 ps (limit 100)
   PASS IR drop: 1.611% on the worst rail, tile and top summed at 1.25 times the peak-workload power (limit 3%)
   PASS scan shift: 27 chains of rename shift as traced (61 to 628 flops, 14536 flops)
   failed: check-crosstalk

Each sign-off report says ``"release": true``, and each ``record`` check held its figures to the committed rows (26 of
26 items in the tile). The release bars raised nothing; the rows of ``signoff/pending`` have keys of the project's own
and name no check of the sign-off. ``make checks`` failed on ``check-crosstalk`` alone, with the candidate's table to
the tenth of a ps; its 13 failing sessions are the open targets of release 1.5. The final DEF, netlist and parasitics
of both levels equal those of the candidate's run and of run E13 byte for byte (``cmp``).

``make views THREADS=4`` on the candidate's build (equal to the release build, as above) wrote the 18 files of both
levels in 9.5 minutes (LEF, slow and fast Liberty, netlist, parasitics, GDS, spare list and the standalone constraints
of both modes for each level), and ``make check-views-sdc`` passed on the four standalone constraints, each with the
same worst paths as the project's constraints. ``.ci/run`` on a fresh clone of 27df9a6 with an empty HOME passed in
393 seconds, beside the release run. ``make check-faults`` on run E13 at commit 10b458f caught all 21 faults.
