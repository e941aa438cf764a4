Integration notes
=================

The rename unit is delivered as one hard block, ``rename``, with its eight lane tiles (``rename_tile``) placed inside it. Chip integration sees only the top's pins, its power bumps and its hand-off views. Port behaviour is given in the interface specification.

Outline and pins
----------------

The block is a rectangle of 279.18 um by 178.74 um with the lane tiles in two rows of four and the top logic in a horizontal spine between them. Pins are grouped by interface on the edge that faces their neighbour.

========== ======================= ==========================================================
Edge       Interface               Ports
========== ======================= ==========================================================
north      decode                  ``dec_*``
south      dispatch                ``dsp_*``, including the ``dsp_credit`` input
east       wakeup, retire, flush   ``wk_*``, ``rt_*``, ``fl_valid``, within the spine's height
west       APB and scan            ``apb_*``, ``scan_*``
southwest  clock and reset         ``clk``, ``rst_n``
========== ======================= ==========================================================

Timing budgets
--------------

Budgets count from the mean clock arrival at the block's port registers. Every input is registered in the spine and every output comes from a register, through a port buffer.

========================================== =========== ======================
Interface                                  Input delay Output delay
========================================== =========== ======================
decode (``dec_*``)                         445 ps      555 ps (``dec_ready``)
dispatch (``dsp_*``)                       555 ps      555 ps
wakeup (``wk_*``)                          610 ps
retire and flush (``rt_*``, ``fl_valid``)  500 ps
APB (``apb_*``)                            4 ns        4 ns
scan (``scan_*``, shift mode)              4 ns        4 ns
========================================== =========== ======================

The driver assumed at every input is ``BUFx4f_ASAP7_75t_R`` and the load at every output 4 fF. Minimum input delays are 0. The core clock enters at the southwest corner from the core's clock spine, with an insertion delay of at most 600 ps to any register of the block, so that decode and dispatch can balance against it.

Resets and clocks
-----------------

``rst_n`` and ``apb_presetn`` may be asserted at any time and are released synchronously inside. Both clocks must run during a reset, and each reset must stay low for at least four ``apb_pclk`` periods. After ``rst_n`` rises, the back end must present no wakeup, retire, flush or credit until ``dec_ready`` has risen. An APB reset alone does not stop renaming.

Power
-----

VDD and VSS enter from the package bump array at a 50 um pitch, in a checkerboard, on M9. M8 and M9 carry power only, and signals route on M1 to M7 at the top and M1 to M6 inside the tiles. The static drop limit is 3% per rail at 1.25 times the peak-workload power, shared as 0.6% inside a tile and 1.8% in the top.

Test
----

``scan_en`` high selects shift mode at 100 MHz on both clocks. The block has 27 chains: ``scan_in[2t]`` and ``scan_in[2t+1]`` run through tile *t*, chains 16 to 25 through the top's core-clock registers, and chain 26 through the ``apb_pclk`` registers. Every chain is shorter than 700 flops. ASAP7's scan flop has an inverted output only, so a chain inverts data at each flop; the expected pattern at ``scan_out`` follows from the chain's length. Clock gates open while ``scan_en`` is high.

Hand-off views
--------------

``make views`` writes the GDS, LEF, Liberty (slow and fast corners), netlist, SPEF and SDC of each level into ``build/views/``. The tile's Liberty views were written one corner a session, from constraints without a driving cell, so that the fast view keeps the fast clock-to-output.
