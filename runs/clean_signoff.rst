Clean sign-off of both levels
=============================

``make signoff THREADS=8`` was run once on a fresh clone of commit 7b21b56, with ``build/`` a link to an empty folder under /var/cache. It synthesized both levels, laid out the tile, wrote its abstract and its timing views one corner a session, laid out the top and ran its ECO stage, then ran the whole sign-off of the tile and of the top, the floorplan check and ``make checks``. Every step passed, and the run took 89.8 minutes (5,389 s) from 11:30 to 13:00. The layout of both levels took 17 minutes, the tile's sign-off 24 and the top's 49, which shared the machine with four runs of the tile's drop analysis and a release run of the tile.

::

   rename_tile 0
   rename 0
   floorplan 0
   checks 0
   SIGNOFF PASS rename_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rename: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat timing: worst setup slack 42.90 ps and hold slack 9.14 ps in 4 sessions
   PASS clock tree: insertion 328.2 ps (limit 600), skew 30.6 ps (limit 100) from clk to every register of both levels, late arrivals on flat timing
   PASS IR drop: 1.793% on the worst rail, tile and top summed at 1.25 times the peak-workload power (limit 3%)

Both levels now also meet the outline goals of the locked limits: 4,060.2 um² for the tile (at most 4,060.3) and 49,900.6 um² for the top (at most 49,900.7).

Against the earlier passing runs
--------------------------------

The earlier figures are those of the run record Tile sign-off pass (commit 01b0a78) and the run record Top sign-off pass (commit 95b6110), each on a database built by separate make targets. The tile's database of those runs predated the two scan-stitch fixes, the chain inverters joined to the rails and the tie net renamed away from a port's name. The clean run built the tile with them.

========================== ====================== ======================
Figure                     earlier passing runs   clean run
========================== ====================== ======================
tile setup slack (SS)      +40.9 ps               +40.9 ps
tile hold slack (FF)       +11.4 ps               +11.4 ps
top setup slack (SS)       +44.7 ps               +44.7 ps
top hold slack (FF)        +9.1 ps                +9.1 ps
flat setup and hold        +42.9 ps, +9.1 ps      +42.9 ps, +9.1 ps
flat insertion, skew (SS)  328 ps, 30.6 ps        328.2 ps, 30.6 ps
tile drop VDD, VSS         0.312%, 0.258%         0.312%, 0.258%
top drop VDD, VSS          1.12%, 0.96%           1.123%, 0.961%
summed at 1.25 x power     1.79%                  1.793%
power, tile and top        4.32 mW, 55.32 mW      4.32 mW, 55.32 mW
synthesized cells          16,603 and 22,937      16,603 and 22,937
placed cells (no fill)     18,296 and 41,864      18,296 and 41,864
router markers             0 and 0                0 and 0
========================== ====================== ======================

Every figure equals the earlier one, and the record check of each run found every recorded figure within its tolerance, so runs/signoff.csv did not change. The scan-stitch fixes changed nothing in the tile's timing, since they touch only the chain inverters' supply pins and a net name.

Hold at the fast corner
-----------------------

Hold stays positive at both levels, with the same paths as before:

========= ======= ================================================================================================
Level     Slack   Path (func and shift, FF)
========= ======= ================================================================================================
tile      +11.4   ``rs_flags_tag[2]`` to ``u_map.g_entry[64].stored_tag[2]/D``, an input against a minimum delay of 0
top       +9.1    ``u_ingress.g_lane[6].u_lane_register.q[21]/QN`` to ``u_ingress.g_lane[2].u_lane_register.q[51]/SI``
flat      +9.1    the top's path above
========= ======= ================================================================================================

The top's worst hold path is a scan link between two ingress registers, timed in the functional mode as well because the scan input's hold check stands whatever ``scan_en`` holds. The tile's is a restore input against a minimum input delay of 0. In flat timing, where the tile's inputs are driven by the top's own registers, the worst hold path of all is the top's (+9.1 ps at FF, +28.1 ps at SS). Setup was not given away for either.

Not covered
-----------

The DRC deck ran on 36 of the tile's 49 windows and on 101 of the top's 504, as the sign-off command samples a die of this size. Other draws are in the run record DRC windows beyond the sample. The apt branch of CI was not exercised by this run.
