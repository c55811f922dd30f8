Sign-off excerpts
=================

These are the lines that the sign-off command (version 1.6d) printed for the
latest whole run of each level, one line a check and the verdict last, in the
order the checks finished. Each run's ``report.json`` in its output folder holds
the same verdicts with every item and figure. The records ``007`` and ``010``
explain the checks that did not pass.

dds_channel, run C (ch-10)
--------------------------

Read the layout of f397489 with its GDS of 21:28, from 21:29 to 21:43, output in
``build/signoff/chan_full``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 15 s
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  placement    3 of 3 items passed, 289 s
   PASS  crossings    2 of 2 items passed, 292 s
   PASS  grid         7 of 7 items passed, 294 s
   PASS  antenna      1 of 1 items passed, 317 s
   PASS  routing      6 of 6 items passed, 378 s
   PASS  lvs          11 of 11 items passed, 505 s
   PASS  bench        11 of 11 items passed, 546 s
   FAIL  coverage     3 of 4 items passed, 546 s
   PASS  rtl          7 of 7 items passed, 566 s
   PASS  electrical   19 of 19 items passed, 612 s
   PASS  parasitics   3 of 3 items passed, 612 s
   PASS  corners      12 of 12 items passed, 612 s
   PASS  slack        42 of 42 items passed, 612 s
   PASS  macros       11 of 11 items passed, 633 s
   PASS  exceptions   3 of 3 items passed, 653 s
   PASS  constrained  19 of 19 items passed, 653 s
   PASS  clocks       10 of 10 items passed, 653 s
   PASS  sdc          20 of 20 items passed, 653 s
   PASS  power        3 of 3 items passed, 663 s
   PASS  drc          3 of 3 items passed, 684 s
   PASS  ir           2 of 2 items passed, 699 s
   OPEN  gatesim      2 of 16 items passed, 785 s
   OPEN  mutants      1 of 2 items passed, 846 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dds_channel (not signed off): 25 passed; failed: coverage; open: mutants, gatesim, record; not applicable: frozen, rebuilt, levels, goals, faults

The first failing item of each check that did not pass (gate simulation fails
in the same way on 14 items, one for each test on each netlist):

.. code-block:: text

   fail pending/*: nothing fails under the pending row dds_channel:coverage: remove the row
   fail synth/test=workload: fails from seed1, seed2, seed3: BENCH FAIL 1 failures, after: FAIL [5000] electrode bus ready 0 or valid 1 high in reset
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   error run: runs/signoff.csv has no row for dds_channel: run once with --record, and commit it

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
