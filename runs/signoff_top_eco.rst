Sign-off of the routed top after the clock ECO
==============================================

The top went through the whole sign-off (``signoff run signoff/rename.toml -j 8``, drc included) with the
database of the variant ``eco``: pins clear of the corner pins, the M7 keep-out at the spine edges, the SLVT tree
and the tiles' leaf buffers set by the ECO. It took 49 minutes, with other runs on the machine (an early sign-off
of a clone and the tile's checks). The verdict is SIGNOFF FAIL. Every layout, timing, power and deck check passed.

Layout and timing
-----------------

============== ==============================================================================================
Check          Result
============== ==============================================================================================
slack          pass: func setup +32.7 ps (SS), hold +19.2 ps (SS) and +9.1 ps (FF); shift hold +9.1 ps (FF)
clocks         pass: port-register skew 15.4 ps at SS (limit 55.6 ps), clock slew 24.9 ps at TT (limit 60 ps)
electrical     pass: worst slew 119 ps against 320 ps
ir             pass: VDD 1.12% (7.81 mV), VSS 0.95% (6.66 mV), limit 1.8%
power          pass: 54.71 mW on the workload at TT, each tile counted with its own 4.23 mW
routing        pass: 0 of 42,980 nets open, 0 shorts, 0 rule violations, no net above M7
drc            pass: 101 of the die's 504 windows, 102,954 markers in 16 rules that stock blocks break too
lvs            pass: traced to the cells' pins, the tiles to their pins
placement      pass
grid, macros   pass
corners, sdc   pass
============== ==============================================================================================

The worst setup path is ``u_events.dst_class_q[2]`` to ``u_vec_free_list.free_count[7]``, and the worst hold at
FF is the scan path into ``u_int_free_list.g_bank[7].g_row[0].stored_tag[0]``. The drc check samples windows
(``--seed`` draws others), so 403 windows were not run.

Failures
--------

::

   FAIL  structure    4 of 6 items passed
           fail unread_input: 30 unread inputs not listed under [[allow]] what = "unread_input": apb_pwdata[10] ...
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[16]
   FAIL  equiv        5 of 6 items passed
           fail macros: 1 of 3672 macro inputs differ from the synthesised netlist: u_tile_2/lane_id[0]
   FAIL  rtl          3 of 6 items passed
           fail outputs: 794 of 828 outputs differ from the RTL: dec_ready, dsp_valid, dsp_dst_class[0] ...
           fail registers: 575 of 6335 registers' next states differ from the RTL: u_apb.err_clear ...
           fail macros: 1 of 3672 macro inputs differ from the RTL: u_tile_2/lane_id[0]
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 29 crossings with no [[crossing]] entry: rst_n (asynchronous) to
           u_reset.u_reset_sync.stages[1] (clk), u_apb.err_clear (apb_pclk) to u_err_clear_sync.stages[0] (clk) ...
   FAIL  coverage     lines 86.6% and branches 71.7% (90% needed)
   FAIL  mutants      60% of 30 caught (85% needed), control 65% (70% needed)
   FAIL  levels       rename_tile: its report says FAIL
   ERROR record       runs/signoff.csv has no row for rename

The ``drivers`` item and the two ``macros`` items had one cause in the layout. The top's unused scan outputs are
tied low in the RTL, and synthesis drove ``scan_out[16]`` and the tile pin ``u_tile_2/lane_id[0]`` (also 0) from
one tie cell. The scan stitch moved the port onto its chain but left the tie's net, which still held the tile
pin, under the name ``scan_out[16]``. The DEF was right, but a reader that joins a net to the port of the same
name saw the tie and the chain fight, and the tile's lane number change. The ECO now renames such a net
(``tie_scan_out_16_``). The layout did not change otherwise, since the rename was the only difference and the
base variant was rebuilt bit for bit. The checks that read the netlist were run again on the renamed database
(``--only structure,equiv,rtl,lvs,routing``, their own output folder)::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 30 unread inputs not listed under [[allow]] what = "unread_input": apb_pwdata[10] ...
   PASS  equiv        6 of 6 items passed
   PASS  routing      5 of 5 items passed
   FAIL  rtl          4 of 6 items passed
           fail outputs: 794 of 828 outputs differ from the RTL: dec_ready, dsp_valid, dsp_dst_class[0] ...
           fail registers: 575 of 6335 registers' next states differ from the RTL: u_apb.err_clear ...
           note: 3 registers of the RTL have no partner: u_apb.u_core_reset_sync.stages[0], map_error,
           u_apb.core_reset_seen
   PASS  lvs          7 of 7 items passed

The other failures are not set by the layout. The unread APB write-data bits, the unlisted crossings, coverage,
mutants and the record belong to the RTL, the testbench and the sign-off configuration. The layout's netlist
proves equal to the synthesized one, so the ``rtl`` outputs and registers differ between the RTL and synthesis.
The top's synthesized netlist is older than the committed top RTL, which has registers (``core_reset_seen``)
that the netlist lacks, so the top has to be synthesized and laid out again before ``rtl`` can pass. ``levels``
followed the tile's report, which said FAIL during the run. Once the tile's own run passed, ``--only levels``
passed too. Only the checks listed above were run on the renamed database. The drc deck ran on a
sample of windows, and the flat timing used the router's extraction, not sign-off's corner parasitics.
