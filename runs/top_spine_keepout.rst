Top routing with the spine-edge keep-out
========================================

The top's detailed route left markers of two kinds at the die's south edge. Both were traced to their cause and
removed by rules in the pin and routing scripts, and the route of the whole top then ended with no marker.

Clock pin and the first dispatch pin
------------------------------------

In the database that went to the partial sign-off, the two markers lay on ``dsp_dst_class[0]``::

   Cut Spacing  net:dsp_dst_class[0]          (1.0560, 0.0640) - (1.0880, 0.0960) on Layer V6
   Short        net:dsp_dst_class[0] inst:u_tile_4   (1.0130, 0.0640) - (1.1310, 0.0960) on Layer M6

Its pin stood at x = 1.104 um, one M7 track (64 nm) west of the ``clk`` pin at 1.168 um. The clock net carries the
tree's non-default rule of double spacing, so no signal wire may run on the next track beside it. The router left
the dispatch pin on M7, dropped to M6 and moved one track west to x = 1.040 um before it turned north. That M6 jog
lies inside the tile's obstruction (the short) and its two V6 cuts stand one track apart (the cut spacing).

The corner pins are now placed first, and every decode and dispatch pin keeps two M7 tracks clear of them on
either side. ``dsp_dst_class[0]`` moved to x = 1.424 um, four tracks east of ``clk``.

Dispatch wires shifted along their length
-----------------------------------------

The earlier run that started the westmost dispatch column after the corner pins ended with 85 markers (66 M6
shorts and 19 V6 cut spacings), all at south pins and spread over the four columns. On 43 of the 66 nets with a
marker, a spine net had an M7 wire on the pin's own track, starting at y = 63.82 to 63.95 um, where the
dispatch wire has to drop to M6 at the spine's edge. The other nets had such a wire one track away, or were
pushed by a neighbour that had moved. The router then kept the dispatch wire one track off its pin for its whole
64 um run over the tile and made the step at the pin, on M6 inside the tile::

   dsp_src_tag[16]  pin on M7 at x = 28.624 um
                    M7 at 28.624 from y = 0.016 to 0.272, M6 jog to 28.560, M7 at 28.560 from 0.272 to 63.824
   net24811         M7 at x = 28.624 um from y = 63.888 to 90.512

Which nets meet this depends on where placement leaves the spine's drivers, so the column start was not its cause,
and the same pin rules can route clean or not from one placement to the next.

The router now sees an M7 obstruction 1.08 um deep along both spine edges, from the spine's halo inward, over the
whole die width (hook before global routing). Spine nets then start their M7 wires at least a micron from the
edge, and decode and dispatch wires land on M6 below it, on the tracks between the tile's edge and the
spine's first M6 power strap. The obstruction is removed after detailed routing, since it is no part of the layout. While it is present the
router counts 208 overlaps of it with the M7 straps and their V6 cuts as faults among fixed shapes, not as
markers.

Results
-------

============================= ================== ======================= ===============================
Figure                        partial sign-off   column after corner     pins clear, M7 keep-out
============================= ================== ======================= ===============================
global route overflow         3                  2                       6 (M6, at x = 226 um, y = 70 um)
router markers                2                  85                      0
router passes                 converged          stalled at 85           converged
setup after repair, global    +14.2 ps           not recorded            +21.5 ps
hold after repair             +9.3 ps            not recorded            +10.0 ps
flat skew, slow / fast        100.7 / 58.5 ps    not run                 94.1 / 53.2 ps
============================= ================== ======================= ===============================

The run with the keep-out used the committed stock tree. The global router's overflow of six tracks on M6 in
the spine near the east end remained after 30 extra passes. The detailed router resolved it, so the route was
not held back for it.
