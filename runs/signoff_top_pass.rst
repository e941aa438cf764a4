Top sign-off pass
=================

The rebuilt top (runs/signoff_top_rebuild.rst) was signed off again, whole and with ``--record``, after its configuration named the two crossings that the frozen RTL had renamed. Nothing in the layout changed. The run took 40 minutes at ten cores on commit 95b6110.

::

   PASS  crossings    6 of 6 items passed
   PASS  slack        48 of 48 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS rename: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============== ========================= =========================
Figure         rebuilt top, first run    this run
============== ========================= =========================
verdict        FAIL (crossings)          PASS
setup slack    +44.7 ps                  +44.7 ps
hold slack     +9.1 ps                   +9.1 ps
power          55.32 mW                  55.32 mW
============== ========================= =========================

The recorded figures equal those of the first run, so runs/signoff.csv did not change. The DRC deck ran on a sample of the die's windows, as the sign-off command does on a die of this size, and the rules that stock blocks also break are not judged there.
