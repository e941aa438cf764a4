Sign-off of the top laid out from the committed RTL
===================================================

The top was synthesized again from the committed RTL and laid out from that netlist by the committed flow, from
the floorplan through the clock ECO (variant ``eco``). The routed tile and its views were read as they stood. The
whole sign-off ran with ``--record`` in 50 minutes, with a functional sign-off of a clone running at its start.
The verdict is SIGNOFF FAIL, on ``crossings`` alone.

Cause
-----

The database of the first whole sign-off (Sign-off of the routed top after the clock ECO) was laid out from a
netlist older than the committed RTL, so the ``rtl`` check found 794 of 828 outputs and 575 registers that
differ. The new netlist has 22,937 cells and 6,336 flops, against 22,914 and 6,340. The floorplan script gives the
same die, tile places and grid for it, so only its cell counts changed and the tile's inputs stayed as they were.

Flow
----

Placement before repair read -195.3 ps (the readout path from ``u_readout.ro_index`` through the far tile's
``ro_data`` to ``u_readout.map_data``), against -76.5 ps before. Repair after the tree closed it. The tree holds
890 buffers, against 904. The router converged with no marker, and its 208 overlaps of the spine keep-out with
the M7 straps were counted among fixed shapes as before.

The ECO found the top's registers of ``clk`` at a mean arrival of 309.6 ps (319.5 ps before) and aimed the tile
pins at 162.6 ps. With their SLVT leaf buffers the pins lay at 161.8 to 174.0 ps, on or after the aim, and a
slower Vt only moved them further off, so no Vt was changed. No net kept a port's name after the scan stitch, so
the ECO renamed none. The final netlist, DEF and SPEF of the ECO variant are byte for byte those of the base
variant.

================================ ======================== ========================
Figure                           before                   this run
================================ ======================== ========================
setup before repair, placement   -76.5 ps                 -195.3 ps
setup / hold after the tree      +33.0 / +10.0 ps         +25.6 / +10.0 ps
setup / hold after repair, grt   +14.5 / +10.0 ps         +21.7 / +10.0 ps
global route overflow            6                        7 (6 edges)
router markers                   0                        0
clock buffers                    904                      890
leaf buffers changed by the ECO  5                        0
flat skew, slow / fast           78.4 / 49.9 ps           77.0 / 48.4 ps
flat setup, slow                 +23.6 ps                 +35.2 ps
flat hold, fast                  +7.3 ps                  +9.7 ps
cell area without fill           38,410 um2               38,416 um2
================================ ======================== ========================

The flat figures are the flow's own (router parasitics, functional constraints). The latest register in flat
timing is now inside ``u_tile_7`` (328.5 ps slow), and the earliest is in ``u_vec_free_list`` (251.5 ps).

Sign-off
--------

::

   PASS  slack        48 of 48 items passed
           setup/func/SS 0.044739 ns (at least 0), dec_valid to u_ingress.err_credit$_SDFF_PP0_/D
           hold/func/FF 0.009124 ns (at least 0), u_ingress.g_lane[6].u_lane_register.q[21]$_DFF_P_/QN to
           u_ingress.g_lane[2].u_lane_register.q[51]$_DFF_P_/SI
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/clk 0.012944 ns (at most 0.05555)
           slew/func/TT 24.645 ps (at most 60)
   PASS  ir           2 of 2 items passed
           drop/VDD 1.1227 % (at most 1.8), 7.86 mV
           drop/VSS 0.96086 % (at most 1.8), 6.73 mV
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 101 of the die's 504 windows; --seed draws others
   FAIL  crossings    4 of 6 items passed
           fail unlisted/func: 10 crossings with no [[crossing]] entry: u_readout.map_error (clk) to
           u_apb.pslverr_q (apb_pclk), u_reset.stages[2] (clk) to u_apb.u_core_reset_sync.stages[0] (apb_pclk)
           fail synchroniser/u_apb.err_clear: u_readout.core_reset: matches no crossing that an earlier entry
           has not taken
   SIGNOFF FAIL rename (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna,
   rebuilt, faults, record

=================== ===================================== =====================================
Check               first whole sign-off                  this run
=================== ===================================== =====================================
setup slack         +32.7 ps (SS)                         +44.7 ps (SS)
hold slack          +19.2 ps (SS), +9.1 ps (FF)           +28.2 ps (SS), +9.1 ps (FF)
port skew, clk      15.4 ps (limit 55.6 ps)               12.9 ps
clock slew          24.9 ps (limit 60 ps)                 24.6 ps
IR drop             1.12% VDD, 0.95% VSS                  1.12% VDD, 0.96% VSS
power               54.71 mW                              55.32 mW
routing             0 of 42,980 nets open, 0 rules        0 of 43,426 nets open, 0 rules
drc                 pass, 102,954 stock markers           pass, 105,239 stock markers
structure           fail (unread inputs, drivers)         pass
equiv, rtl          fail                                  pass
coverage, mutants   fail                                  pass
levels              fail (tile's report said FAIL)        pass
record              error, no row                         N/A, 26 figures written
crossings           fail, 29 unlisted                     fail, 10 unlisted and one entry unmatched
=================== ===================================== =====================================

The remaining failure is set by the RTL and the sign-off configuration, not by the layout. The committed RTL
carries the core reset into the APB domain (``u_apb.u_core_reset_sync``) and a read error from ``u_readout``
to ``pslverr_q``, which no ``[[crossing]]`` entry names, and the entry for the ``u_apb.err_clear``
synchronizer no longer matches ``u_readout.core_reset``. The drafts are in the run's ``crossings/unlisted.toml``.

Own checks
----------

The project's checks now read the ECO variant of the top. All of them passed:

================= ================================================================================
Check             Result
================= ================================================================================
scan shift        27 chains with the tiles linked in (61 to 628 flops, 14,536 in all), 2 of the tile alone
reset X           0 unknown of 48 samples, for the RTL, the synthesized and the layout netlists
flat timing       setup +42.90 ps (func, slow), hold +9.14 ps (fast), sign-off's extraction
clock tree        insertion 328.2 ps (limit 600), skew 30.6 ps (limit 100), late arrivals
SLVT share        at most 10.4% of cells (limit 25%)
tile utilization  53.6% at the floorplan (target 54%)
tile channels     widest 8.10 um (limit 10 um)
layer use         0 nets or pins off their layers
IR drop           1.793% on the worst rail, tile and top summed at 1.25 times the peak power (limit 3%)
================= ================================================================================

The drc deck covered a sample of windows only, and the flat timing in the flow used the router's single
extraction. The checks' flat timing took sign-off's corner parasitics.

Crossings listed
----------------

The two crossing failures came from names that the frozen RTL changed against the netlist of the first sign-off: the APB side now takes the core reset status from the last stage of the reset pipeline (``u_reset.stages[2]``), and the readout's error bit (``u_readout.map_error``) crosses with the read data. The sign-off configuration was corrected to name the reset stage in the synchroniser entry and the error bit in the held-data entry. ``signoff run signoff/rename.toml --only crossings`` then passed 6 of 6 items on the same database, and a whole run followed.
