Top routing at the dispatch pins
================================

The first detailed route of the top stalled at 110 to 119 markers from its fifth pass on, and ended with 119. Every
marker lies on a dispatch wire at the die's south edge, within 0.7 um of its pin::

   Violations left: 82 Short on M6, 24 Cut Spacing on V6, 4 Lef58EolKeepOut on M6, 4 Lef58SpacingEndOfLine on M6,
   3 Corner Spacing on M6, 2 Metal Spacing on M6.
     8 at ( 96.63 0.19 ) - ( 97.45 0.74 ): more nets than tracks

Diagnosis
---------

A dispatch wire runs on M7 from its pin straight north over a tile of the south row to the spine. On the failing
nets the router left the pin on M7, dropped to M6 for a jog of two or three tracks and rose to M7 again
(``dsp_src_tag[28]`` jogs from x = 96.656 to 96.848 um at y = 0.208 um). Over a tile, M6 lies inside the tile's
obstruction, so each jog is a short with the tile. The jogs follow the global routes: the south edge holds 794
pins, three to four M7 tracks apart, and with the M7 straps and the router's 25% adjustment the global router
counted the pins' gcells full and moved some wires into the next column. Over a tile there is no legal layer for
that sideways step. The north edge (458 pins, six to seven tracks apart) had no marker.

A second fault showed once this was cleared: the first dispatch pin of the westmost column
(``dsp_dst_class[0]``) stood one track from the clock pin, because the column's pins started at x = 1.0 um while
the clock and reset pins take the first 3 um of the south edge.

Fixes
-----

- The global router takes no adjustment on M7 at the top (hook before global routing). M7 over the tiles carries
  only straight decode and dispatch wires, which need none of the room that the adjustment keeps for pin access.
- The westmost dispatch column was then started at x = 3.5 um, after the clock and reset pins. That run ended
  with 85 markers of the first kind again (66 M6 shorts and 19 V6 cut spacings at the south pins), so the jogs are
  not cured by the adjustment alone: the south edge's pins, three to four tracks apart, leave the router too little
  room at the pins whenever placement moves their drivers. The change was taken back, and the database with two
  markers is the one that went to sign-off.

==================== =============== ================== ======================
Figure               stock M7        M7 not adjusted    and pins moved
==================== =============== ================== ======================
global overflow      6               3                  2
route markers        119             2                  85
router passes        stalled at 110  converged          stalled at 85
==================== =============== ================== ======================

Open: the south edge needs pins spread wider than three tracks. Spreading them over the channels as well, or
putting the two lanes of a column on alternate tracks with a minimum of five tracks, is the next step. It was
not run.
