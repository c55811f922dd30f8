Sign-off excerpts
=================

These are the lines that the sign-off command (version 1.6d) printed for the
closing whole run of each level, one line a check, then the figures and the
verdict, in the order the checks finished. Each run's ``report.json`` in its
output folder holds the same verdicts with every item and figure. Both runs were
made by ``make signoff RECORD=1`` on a clean clone of 40e20e8, which renewed
``runs/signoff.csv``. Their lock check read N/A, because the clone stood where
no lock folder is beside it, and its line is left out below. Record ``019``
explains it and gives the release runs.

dds_channel, run ch-14
----------------------

Read the layout of 5181df5 from 05:10 to 05:28, output in
``build/signoff/dds_channel.whole``. Every check passed, so no item line
follows.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  placement    3 of 3 items passed, 8 s
   PASS  structure    7 of 7 items passed, 8 s
   PASS  antenna      1 of 1 items passed, 12 s
   PASS  grid         7 of 7 items passed, 14 s
   PASS  crossings    2 of 2 items passed, 16 s
   PASS  equiv        6 of 6 items passed, 24 s
   PASS  parasitics   3 of 3 items passed, 407 s
   PASS  corners      12 of 12 items passed, 408 s
   PASS  electrical   19 of 19 items passed, 408 s
   PASS  slack        42 of 42 items passed, 408 s
   PASS  routing      6 of 6 items passed, 476 s
   PASS  lvs          11 of 11 items passed, 532 s
   PASS  constrained  19 of 19 items passed, 637 s
   PASS  clocks       10 of 10 items passed, 637 s
   PASS  exceptions   3 of 3 items passed, 637 s
   PASS  sdc          20 of 20 items passed, 637 s
   PASS  macros       11 of 11 items passed, 863 s
   PASS  power        3 of 3 items passed, 873 s
   PASS  bench        15 of 15 items passed, 875 s
   PASS  drc          3 of 3 items passed, 913 s
   PASS  coverage     3 of 3 items passed, 916 s
   PASS  ir           2 of 2 items passed, 937 s
   PASS  rtl          7 of 7 items passed, 972 s
   PASS  gatesim      24 of 24 items passed, 1087 s
   PASS  mutants      2 of 2 items passed, 1098 s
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
   SIGNOFF PASS dds_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

dds_top, run top-24
-------------------

Read the layout of 5181df5 from 05:28 to 05:53, output in
``build/signoff/dds_top.whole``. Every check passed.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  placement    3 of 3 items passed, 10 s
   PASS  structure    7 of 7 items passed, 11 s
   PASS  antenna      1 of 1 items passed, 19 s
   PASS  grid         7 of 7 items passed, 20 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  lvs          11 of 11 items passed, 296 s
   PASS  routing      6 of 6 items passed, 819 s
   PASS  crossings    9 of 9 items passed, 828 s
   PASS  parasitics   3 of 3 items passed, 1031 s
   PASS  electrical   19 of 19 items passed, 1031 s
   PASS  corners      12 of 12 items passed, 1032 s
   PASS  slack        48 of 48 items passed, 1032 s
   PASS  power        4 of 4 items passed, 1091 s
   PASS  bench        16 of 16 items passed, 1099 s
   PASS  exceptions   3 of 3 items passed, 1156 s
   PASS  constrained  19 of 19 items passed, 1157 s
   PASS  clocks       16 of 16 items passed, 1157 s
   PASS  sdc          21 of 21 items passed, 1157 s
   PASS  macros       11 of 11 items passed, 1161 s
   PASS  coverage     3 of 3 items passed, 1186 s
   PASS  gatesim      24 of 24 items passed, 1239 s
   PASS  ir           2 of 2 items passed, 1254 s
   PASS  rtl          7 of 7 items passed, 1334 s
   PASS  drc          3 of 3 items passed, 1381 s
   PASS  mutants      2 of 2 items passed, 1497 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures:
     bench_dispatch_per_kclk=1000 bench_event_latency_clk=12 synth_cells=16476
     die_area_um2=4.1595e+06 core_area_um2=4.0174e+06 cell_area_um2=3.8543e+05
     wire_length_um=1.5301e+06 power_mw=102.33 period_ns=7.407
     setup_slack_ns=0.60462 hold_slack_ns=0.12897 timed_endpoints=22739
     exceptions=16 excepted_endpoints=11114 max_delays_ns=17.407
   SIGNOFF PASS dds_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
