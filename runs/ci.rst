CI from a clean clone
=====================

``.ci/run`` was run on a fresh clone of commit 42c5e66 with an empty HOME, on this machine while layout runs of the top shared it (load 9 to 23 on 15 cores). It passed in 13 minutes 29 seconds.

::

   model                pass      0 s
   synth                pass     38 s
   pnr-tile-place       pass    161 s
   check-placed         pass     67 s
   check-floorplan      pass      2 s
   equivalence-placed   pass     13 s
   early-rename         pass    274 s
   function-rename_tile pass    391 s
   check-cases          pass    123 s
   early-rename_tile    pass    262 s
   function-rename      pass    809 s

The run before it failed at ``pnr-tile-place`` on a clean build: the flow's makefile, run in parallel, stopped on an output that a floorplan stage writes beside its database (``No rule to make target 2_1_floorplan.sdc``). Each step now runs serially inside its lane, and the lanes run side by side. The function step of the top, whose mutation runs take most of it, sets the critical path.

The apt branch of ``.ci/run`` was not exercised, since every package it checks for was installed.

The step ``equivalence-placed`` carried another name when this run was made; only the name changed.

A later run
-----------

``.ci/run`` was run again on a fresh clone of commit 65e86d1, after the closure and hand-off changes, with an empty HOME and four lanes. It passed in 10 minutes 37 seconds, while a DRC draw of the tile and, for its last minutes, the release commit's sign-off ran beside it.

::

   model                pass      0 s
   synth                pass     22 s
   pnr-tile-place       pass     82 s
   check-placed         pass     38 s
   check-floorplan      pass      1 s
   equivalence-placed   pass      9 s
   early-rename         pass    150 s
   function-rename_tile pass    222 s
   check-cases          pass     81 s
   early-rename_tile    pass    241 s
   function-rename      pass    637 s

Release 1.1
-----------

CI gained the step ``bench-rename_free_readout``: the ECO's configuration runs its lock, design and bench checks on
the patched copy of the RTL and testbench, ten runs with ``test=free``. ``.ci/run`` was run on a fresh clone of
commit d2b9678 with an empty HOME and four lanes, while the clean ``make signoff`` of the same commit laid out
the tile beside it. It passed in 9 minutes 50 seconds, and the new step took a minute and a half in a lane of
its own.

::

   model                pass      1 s
   synth                pass     24 s
   bench-rename_free_readout pass     96 s
   pnr-tile-place       pass     73 s
   check-placed         pass     36 s
   check-floorplan      pass      1 s
   equivalence-placed   pass      9 s
   function-rename_tile pass    204 s
   early-rename         pass    116 s
   check-cases          pass     69 s
   early-rename_tile    pass    174 s
   function-rename      pass    590 s

Release 1.2
-----------

``.ci/run`` was run on a fresh clone of commit 27d84d0, after the 1.1 patches were folded into ``rtl/`` and ``tb/`` and the ECO's step left, with an empty HOME: ``make ci`` passed in 793 s beside a top sign-off and layout runs (load about 20). ``function-rename`` now runs ``test=free`` in the top's own bench. It was run again on a fresh clone of commit dc2ed00, the first release 1.2 candidate, beside that commit's release run: ``make ci`` passed in 494 s, and on a fresh clone of commit 03beca0, the release 1.2 commit, beside its release run: ``make ci`` passed in 608 s. The two commits between them change only the top's layout settings, which no CI step runs.

::

   model                pass      0 s
   synth                pass     24 s
   pnr-tile-place       pass     66 s
   check-placed         pass     35 s
   check-floorplan      pass      2 s
   equivalence-placed   pass      7 s
   early-rename         pass    119 s
   function-rename_tile pass    199 s
   check-cases          pass     73 s
   early-rename_tile    pass    155 s
   function-rename      pass    494 s
