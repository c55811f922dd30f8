Sign-off excerpts
=================

These are the lines that the sign-off command (version 1.6d) printed for the
latest whole run of each level, one line a check and the verdict last, in the
order the checks finished. Each run's ``report.json`` in its output folder holds
the same verdicts with every item and figure. The records ``007`` and ``010``
explain the checks that did not pass in these and earlier runs.

dds_channel, run D (ch-11)
--------------------------

Read the layout of f397489 with its GDS of 21:28, from 22:46 to 22:56, output in
``build/signoff/dds_channel.whole``. Every check passed, so no item line
follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  placement    3 of 3 items passed, 6 s
   PASS  grid         7 of 7 items passed, 13 s
   PASS  antenna      1 of 1 items passed, 14 s
   PASS  structure    7 of 7 items passed, 14 s
   PASS  routing      6 of 6 items passed, 194 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  crossings    2 of 2 items passed, 285 s
   PASS  lvs          11 of 11 items passed, 319 s
   PASS  bench        11 of 11 items passed, 330 s
   PASS  coverage     3 of 3 items passed, 352 s
   PASS  macros       11 of 11 items passed, 360 s
   PASS  parasitics   3 of 3 items passed, 363 s
   PASS  electrical   19 of 19 items passed, 364 s
   PASS  corners      12 of 12 items passed, 364 s
   PASS  slack        42 of 42 items passed, 364 s
   PASS  clocks       10 of 10 items passed, 385 s
   PASS  exceptions   3 of 3 items passed, 385 s
   PASS  constrained  19 of 19 items passed, 385 s
   PASS  sdc          20 of 20 items passed, 385 s
   PASS  rtl          7 of 7 items passed, 464 s
   PASS  gatesim      16 of 16 items passed, 526 s
   PASS  power        3 of 3 items passed, 577 s
   PASS  drc          3 of 3 items passed, 579 s
   PASS  mutants      2 of 2 items passed, 593 s
   PASS  ir           2 of 2 items passed, 598 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dds_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

dds_top, run 3 (top-13)
-----------------------

Read the layout of e611e46 with the partition GDS of 21:28, from 22:56 to 23:14,
output in ``build/signoff/dds_top.whole``. Every check passed, so no item line
follows.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 13 s
   PASS  antenna      1 of 1 items passed, 23 s
   PASS  placement    3 of 3 items passed, 29 s
   PASS  crossings    9 of 9 items passed, 39 s
   PASS  grid         7 of 7 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  lvs          11 of 11 items passed, 268 s
   PASS  routing      6 of 6 items passed, 394 s
   PASS  parasitics   3 of 3 items passed, 424 s
   PASS  electrical   19 of 19 items passed, 424 s
   PASS  corners      12 of 12 items passed, 425 s
   PASS  slack        48 of 48 items passed, 425 s
   PASS  bench        12 of 12 items passed, 520 s
   PASS  constrained  19 of 19 items passed, 562 s
   PASS  clocks       16 of 16 items passed, 562 s
   PASS  exceptions   3 of 3 items passed, 562 s
   PASS  sdc          21 of 21 items passed, 562 s
   PASS  coverage     3 of 3 items passed, 751 s
   PASS  gatesim      16 of 16 items passed, 836 s
   PASS  macros       11 of 11 items passed, 837 s
   PASS  power        4 of 4 items passed, 838 s
   PASS  rtl          7 of 7 items passed, 855 s
   PASS  ir           2 of 2 items passed, 907 s
   PASS  drc          3 of 3 items passed, 1002 s
   PASS  mutants      2 of 2 items passed, 1072 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dds_top: 30 passed; not applicable: frozen, rebuilt, faults, record
