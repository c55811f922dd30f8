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

dds_top, run 2 (top-12)
-----------------------

Read the layout of e611e46 with the partition GDS of 21:28, from 21:49 to 22:08,
output in ``build/signoff/top_full``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  antenna      1 of 1 items passed, 29 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 57 s
   PASS  crossings    9 of 9 items passed, 72 s
   PASS  routing      6 of 6 items passed, 430 s
   PASS  parasitics   3 of 3 items passed, 596 s
   PASS  electrical   19 of 19 items passed, 596 s
   PASS  corners      12 of 12 items passed, 596 s
   PASS  slack        48 of 48 items passed, 597 s
   FAIL  lvs          11 of 12 items passed, 657 s
   PASS  bench        12 of 12 items passed, 663 s
   PASS  power        4 of 4 items passed, 759 s
   PASS  clocks       16 of 16 items passed, 781 s
   PASS  exceptions   3 of 3 items passed, 781 s
   PASS  constrained  19 of 19 items passed, 782 s
   PASS  sdc          21 of 21 items passed, 782 s
   FAIL  coverage     3 of 4 items passed, 790 s
   PASS  macros       11 of 11 items passed, 817 s
   FAIL  gatesim      16 of 17 items passed, 862 s
   PASS  rtl          7 of 7 items passed, 892 s
   PASS  ir           2 of 2 items passed, 898 s
   FAIL  drc          3 of 4 items passed, 1132 s
   FAIL  mutants      2 of 3 items passed, 1135 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dds_top (not signed off): 24 passed; failed: coverage, mutants, gatesim, drc, lvs; open: levels, record; not applicable: frozen, rebuilt, faults

The failing item of each check that did not pass:

.. code-block:: text

   fail pending/*: nothing fails under the pending row dds_top:lvs: remove the row
   fail pending/*: nothing fails under the pending row dds_top:coverage: remove the row
   fail pending/*: nothing fails under the pending row dds_top:gatesim: remove the row
   fail pending/*: nothing fails under the pending row dds_top:drc: remove the row
   fail pending/*: nothing fails under the pending row dds_top:mutants: remove the row
   fail dds_channel: build/signoff/chan_full/report.json says FAIL
   error run: runs/signoff.csv has no row for dds_top: run once with --record, and commit it
