Sign-off excerpts
=================

These are the lines that the sign-off command (version 1.6d) printed for the
latest whole run of each level, one line a check, then the figures and the
verdict, in the order the checks finished. Each run's ``report.json`` in its
output folder holds the same verdicts with every item and figure. Both runs were
made by ``make signoff RECORD=1``, which renewed ``runs/signoff.csv``. Record
``015`` explains what changed since the earlier recorded runs (ch-11 and top-13).

dds_channel, run ch-13
----------------------

Read the layout of fec790f from 02:10 to 02:26, output in
``build/signoff/dds_channel.whole``. Every check passed, so no item line
follows.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    7 of 7 items passed, 9 s
   PASS  placement    3 of 3 items passed, 10 s
   PASS  antenna      1 of 1 items passed, 16 s
   PASS  grid         7 of 7 items passed, 17 s
   PASS  crossings    2 of 2 items passed, 22 s
   PASS  routing      6 of 6 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 237 s
   PASS  lvs          11 of 11 items passed, 294 s
   PASS  parasitics   3 of 3 items passed, 305 s
   PASS  electrical   19 of 19 items passed, 305 s
   PASS  corners      12 of 12 items passed, 305 s
   PASS  slack        42 of 42 items passed, 305 s
   PASS  macros       11 of 11 items passed, 344 s
   PASS  exceptions   3 of 3 items passed, 365 s
   PASS  constrained  19 of 19 items passed, 365 s
   PASS  clocks       10 of 10 items passed, 365 s
   PASS  sdc          20 of 20 items passed, 365 s
   PASS  coverage     3 of 3 items passed, 467 s
   PASS  drc          3 of 3 items passed, 718 s
   PASS  bench        14 of 14 items passed, 723 s
   PASS  gatesim      22 of 22 items passed, 740 s
   PASS  rtl          7 of 7 items passed, 741 s
   PASS  mutants      2 of 2 items passed, 839 s
   PASS  power        3 of 3 items passed, 984 s
   PASS  ir           2 of 2 items passed, 1006 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures:
     bench_dispatch_per_kclk=1000 bench_event_latency_clk=12 synth_cells=14577
     die_area_um2=7.635e+05 core_area_um2=7.4112e+05 cell_area_um2=2.7439e+05
     wire_length_um=8.5903e+05 power_mw=17.926 period_ns=7.407
     setup_slack_ns=0.22728 hold_slack_ns=0.085155 timed_endpoints=13126
     exceptions=4 excepted_endpoints=0
   SIGNOFF PASS dds_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

dds_top, run top-19
-------------------

Read the layout of fec790f, with the partition of ch-13, from 02:26 to 02:51,
output in ``build/signoff/dds_top.whole``. Every check passed.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    7 of 7 items passed, 10 s
   PASS  placement    3 of 3 items passed, 11 s
   PASS  antenna      1 of 1 items passed, 21 s
   PASS  grid         7 of 7 items passed, 248 s
   PASS  lvs          11 of 11 items passed, 326 s
   PASS  equiv        6 of 6 items passed, 492 s
   PASS  crossings    9 of 9 items passed, 498 s
   PASS  macros       11 of 11 items passed, 510 s
   PASS  parasitics   3 of 3 items passed, 599 s
   PASS  electrical   19 of 19 items passed, 599 s
   PASS  slack        48 of 48 items passed, 600 s
   PASS  corners      12 of 12 items passed, 600 s
   PASS  power        4 of 4 items passed, 820 s
   PASS  routing      6 of 6 items passed, 853 s
   PASS  bench        15 of 15 items passed, 854 s
   PASS  coverage     3 of 3 items passed, 882 s
   PASS  exceptions   3 of 3 items passed, 912 s
   PASS  clocks       16 of 16 items passed, 912 s
   PASS  constrained  19 of 19 items passed, 912 s
   PASS  sdc          21 of 21 items passed, 913 s
   PASS  ir           2 of 2 items passed, 1152 s
   PASS  gatesim      22 of 22 items passed, 1215 s
   PASS  rtl          7 of 7 items passed, 1230 s
   PASS  drc          3 of 3 items passed, 1236 s
   PASS  mutants      2 of 2 items passed, 1481 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures:
     bench_dispatch_per_kclk=1000 bench_event_latency_clk=12 synth_cells=16507
     die_area_um2=4.1595e+06 core_area_um2=4.0174e+06 cell_area_um2=3.961e+05
     wire_length_um=1.6553e+06 power_mw=102.34 period_ns=7.407
     setup_slack_ns=0.35167 hold_slack_ns=0.030158 timed_endpoints=22739
     exceptions=16 excepted_endpoints=11114 max_delays_ns=17.407
   SIGNOFF PASS dds_top: 30 passed; not applicable: frozen, rebuilt, faults, record
