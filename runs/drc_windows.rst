DRC windows beyond the sample
=============================

On a die of more than 36 windows of 10 um, the sign-off's DRC check runs the flow's deck on a random draw of 36 windows or a fifth of them, whichever is more: 36 of the tile's 49 and 101 of the top's 504. A whole sign-off run and a release run take the same draw. To check more of each die, the check was run again alone with other draws (``--only drc --seed N``) on the databases of the clean ``make signoff`` of commit 7b21b56.

=========== ======= ============== ======= ======================================== ==================
Level       Draw    Run            Windows Markers of rules that stock blocks break Result
=========== ======= ============== ======= ======================================== ==================
rename_tile default clean, release 36      18,169 in 12 rules                       PASS, 0 violations
rename_tile seed 1  ``--only drc`` 36      17,096 in 11 rules                       PASS, 0 violations
rename_tile seed 2  ``--only drc`` 36      17,829 in 12 rules                       PASS, 0 violations
rename      default clean, release 101     105,239 in 16 rules                      PASS, 0 violations
rename      seed 1  ``--only drc`` 101     100,322 in 16 rules                      PASS, 0 violations
rename      seed 2  ``--only drc`` 101     100,532 in 17 rules                      PASS, 0 violations
=========== ======= ============== ======= ======================================== ==================

The marker counts differ from draw to draw, so each draw took other windows. The command does not report which windows it drew, and the union of the draws was not computed. If the draws were independent, three draws of 36 of 49 leave about 2% of the tile's windows unchecked, and three draws of 101 of 504 about 51% of the top's. The top's seed 2 ran at four jobs beside the release commit's sign-off and took 64 minutes. Windows outside every draw were not checked.
