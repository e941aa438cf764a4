Sign-off of the routed tile
===========================

The routed tile (global route with the map padding, tree of three to four levels, repair against the built tree,
detailed route clean) was run through the whole sign-off at four cores. It took 36 minutes. The verdict is
SIGNOFF FAIL, on three checks that the layout does not decide. Every layout, deck and timing check passed.

=============== =================================================================================
Check           Result
=============== =================================================================================
slack           pass: setup +40.9 ps, hold +11.4 ps over both modes and corners
clocks          pass: clock-pin slew within 60 ps at the typical corner, port registers near the mean
electrical      pass
ir              pass: 0.30% on VDD (2.11 mV), 0.25% on VSS (1.75 mV), limit 0.6%
power           pass: 4.23 mW on the workload
routing, drc    pass: no router marker, no DRC class beyond a stock block's
lvs, grid       pass
sdc             fail: the shift mode's port delays have no ``[[timing.port]]`` entry
mutants         fail: 24 of 30 mutants caught (80%, 85% needed)
record          error: ``runs/signoff.csv`` has no row for ``rename_tile``
=============== =================================================================================

The IR sources were the crossings of the top's M7 straps with the tile's M6 straps for the tile column at
x = 143.64 um, 132 points a rail, as the tile's sign-off configuration explains.

The sdc items read::

   fail input_delay/shift: bc_dst_class[0], bc_dst_class[1], bc_dst_class[2] and 189 more: no [[timing.port]]
   gives input_ns (the SDC has [0, 0.45] ns against the mean clock arrival at SS); lane_id[0] ... ro_index[0] ...
   fail output_delay/shift: opd_flags_ready ... ro_data[0] ...

The tile's configuration gives those ports budgets in ``func`` only, while its shift constraints carry the same
delays. The fix is an entry per port group with ``modes = ["shift"]`` (or both modes), which is a limit of the
configuration and not a layout setting, so it was not made here. The mutant score is the testbench's. The record
needs a run with ``--record``, whose figures are then committed.

Figures: cells 16,603 synthesized, cell area 2,252 um2 on a 4,060 um2 die, wire 147,480 um, 4,340 timed endpoints.
