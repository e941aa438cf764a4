Release runs
============

Release 1.0 is commit e27aaa3. Releases are named by commit, and no tag is kept.

``signoff run --release`` was run once on each level, on the databases of the clean ``make signoff`` of commit 7b21b56 (run record Clean sign-off of both levels). The tile's run used the configuration of commit 7b47a70 and the top's that of commit 9d394f9. Both differ from the clean run's only in how the tile's drop sources are given, one file for each tile column with column 2 as the default, and column 2's points are the same. The tile's run took 34 minutes at four jobs and the top's 55 minutes at eight, beside other runs.

::

   SIGNOFF PASS rename_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rename: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars raised nothing. Every check of either run has the same items, results and notes as the clean run's, and the report of each says ``"release": true``. The outline goals passed in both (``die_area_um2 | 4060.2 (at most 4060.3)`` and ``49901 (at most 49901)``), and the top's ``levels`` check read the tile's whole run of the clean build.

Not covered by the release bars on this kit: the DRC deck ran on the same sample of windows as in the clean run (36 of the tile's 49, 101 of the top's 504). Further draws are in the run record DRC windows beyond the sample.

The release commit's own sign-off
---------------------------------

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
-------------------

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
