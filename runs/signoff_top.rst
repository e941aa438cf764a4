Sign-off of the routed top (partial)
====================================

The top went to sign-off with the database of the run without M7 adjustment (two router markers at the
southwest corner, see the record of the dispatch pins), with the tile's slow, fast and typical views and its
GDS. Only the layout and timing groups were asked for (``--only placement,macros,grid,routing,power,ir,lvs,
timing,levels``), drc was left out, and the run shared the machine with the end of the tile's run.

A first attempt stopped at once on every timing check::

   error run: a macro's lib has no entry for TT, typical or typical

The tile's views had been written for the slow and fast corners only. A typical view, written in a session of
its own from the same routed tile, was added, and the run was started again.

============== ==================================================================
Check          Result when recorded
============== ==================================================================
placement      pass
grid           pass
lvs            pass (tiles traced to their pins)
parasitics     pass
electrical     pass
slack          pass: func setup +48.9 ps (SS), hold +22.8 ps (SS) and +9.0 ps (FF);
               shift hold +9.0 ps (FF)
corners        pass
routing        not finished; two router markers are expected to fail it
power, ir      not finished
clocks, sdc    not finished
macros, levels not finished; levels cannot pass while the tile's run fails
drc            not run
============== ==================================================================

The top's slack is timed through the tile's Liberty views, not flat. The flat figures are in the record of the
clock trees.
