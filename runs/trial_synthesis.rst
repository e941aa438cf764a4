Trial synthesis and the integer register count
==============================================

Both levels were synthesized at the slow corner from the full RTL (commit 5d7b545 for the tile, the top's RTL from the working tree of the same day), eight tiles as black boxes at the top, with every register kept. The counts come from the synthesis unit report (``units.txt``), before scan, clock tree and repair.

================ ================= ================= =================
Unit             Cells             Flops             Clock gates
================ ================= ================= =================
tile ready table 8,198             456               0
tile map         2,188 + 3,802     520               65
tile lane        2,390             49                0
**tile**         **16,603**        **1,025**         **65**
integer ring     3,936             1,386             160
vector ring      3,933             1,386             160
flags ring       2,383             679               72
retirement map   1,753 + 3,870     520               65
egress (PL, OUT) 3,420             1,226             16
ingress (IN)     1,435             545               9
event registers  1,132             491               0
other top units  1,052             91                0
**top**          **22,914**        **6,344**         **482**
================ ================= ================= =================

The parameter was then tried over its range. A change of 32 integer tags moves a tile by about 500 cells and the top by about 600.

=================== ======= ====== ======== =========================
``NUM_INT_PREGS``   tile    top    unique   placed (8 tiles and top)
=================== ======= ====== ======== =========================
160 (extrapolated)  16,100  22,300 38,400   151,100
192                 16,603  22,914 39,517   155,738
224                 17,100  23,517 40,617   160,317
target              22,000  14,000 36,000   190,000
=================== ======= ====== ======== =========================

No value comes near the estimate: over the whole range the unique count moves by 6% and the placed count by 6%, in opposite directions. The tile is a quarter below its estimate because its ready table and map decode once per lane instead of per port, and the top is 60% above its estimate because the three rings (10,250 cells) and the retirement map's write select (3,870) were not counted in it. The estimate is therefore corrected to these counts, and the parameter is chosen on throughput: 192 is the smallest value at which the full-rate envelope of the interface (retire within 14 cycles of presentation) holds, since 160 shrinks it to 10 cycles (reference model, ``model/envelope.py``). ``NUM_INT_PREGS`` stays 192.

Scan, the clock trees and timing repair add 10 to 20% at each level, so the placed total is expected near 180,000.

Not run here: timing of the trial netlists beyond the synthesis estimate (tile +63 ps, top -100 ps on the flags free-list count, both with ideal clocks).
