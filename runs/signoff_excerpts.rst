Sign-off excerpts
=================

These are the lines that the sign-off command (version 1.6d) printed for the
release runs of release 1.0, one line a check, then the figures and the
verdict, in the order the checks finished. Each run's ``report.json`` in its
output folder holds the same verdicts with every item and figure. Both runs read
the layouts that the closing runs ch-14 and top-24 had built and recorded with
``make signoff RECORD=1`` on a clean clone of 40e20e8, and compared the figures
with that record (the record check). Record ``019`` gives both.

The closing runs printed:

.. code-block:: text

   SIGNOFF PASS dds_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dds_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Their lock check read N/A, because the clone stood where no lock folder is beside
it, and their record check only wrote the figures.

dds_channel, release run
------------------------

``signoff run signoff/dds_channel.toml --release`` from 05:58 to 06:14, output
in ``build/signoff/dds_channel.release``. Every check passed, so no item line
follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 11 s
   PASS  placement    3 of 3 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 16 s
   PASS  grid         7 of 7 items passed, 17 s
   PASS  crossings    2 of 2 items passed, 31 s
   PASS  routing      6 of 6 items passed, 325 s
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  lvs          11 of 11 items passed, 368 s
   PASS  parasitics   3 of 3 items passed, 629 s
   PASS  corners      12 of 12 items passed, 629 s
   PASS  electrical   19 of 19 items passed, 629 s
   PASS  slack        42 of 42 items passed, 630 s
   PASS  drc          3 of 3 items passed, 720 s
   PASS  clocks       10 of 10 items passed, 796 s
   PASS  exceptions   3 of 3 items passed, 796 s
   PASS  constrained  19 of 19 items passed, 796 s
   PASS  sdc          20 of 20 items passed, 796 s
   PASS  coverage     3 of 3 items passed, 800 s
   PASS  macros       11 of 11 items passed, 812 s
   PASS  bench        15 of 15 items passed, 816 s
   PASS  gatesim      24 of 24 items passed, 886 s
   PASS  power        3 of 3 items passed, 891 s
   PASS  rtl          7 of 7 items passed, 893 s
   PASS  ir           2 of 2 items passed, 908 s
   PASS  mutants      2 of 2 items passed, 950 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures:
     bench_dispatch_per_kclk=1000 bench_event_latency_clk=12 synth_cells=14577
     die_area_um2=7.635e+05 core_area_um2=7.4112e+05 cell_area_um2=2.7439e+05
     wire_length_um=8.5903e+05 power_mw=17.926 period_ns=7.407
     setup_slack_ns=0.22728 hold_slack_ns=0.085155 timed_endpoints=13126
     exceptions=4 excepted_endpoints=0
   SIGNOFF PASS dds_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

dds_top, release run
--------------------

``signoff run signoff/dds_top.toml --release`` from 06:16 to 06:35, output in
``build/signoff/dds_top.release``. Every check passed.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  placement    3 of 3 items passed, 8 s
   PASS  structure    7 of 7 items passed, 13 s
   PASS  antenna      1 of 1 items passed, 18 s
   PASS  grid         7 of 7 items passed, 25 s
   PASS  crossings    9 of 9 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 153 s
   PASS  electrical   19 of 19 items passed, 153 s
   PASS  slack        48 of 48 items passed, 154 s
   PASS  corners      12 of 12 items passed, 154 s
   PASS  routing      6 of 6 items passed, 367 s
   PASS  equiv        6 of 6 items passed, 530 s
   PASS  lvs          11 of 11 items passed, 557 s
   PASS  clocks       16 of 16 items passed, 602 s
   PASS  constrained  19 of 19 items passed, 602 s
   PASS  exceptions   3 of 3 items passed, 602 s
   PASS  sdc          21 of 21 items passed, 602 s
   PASS  macros       11 of 11 items passed, 820 s
   PASS  bench        16 of 16 items passed, 826 s
   PASS  coverage     3 of 3 items passed, 827 s
   PASS  power        4 of 4 items passed, 836 s
   PASS  drc          3 of 3 items passed, 919 s
   PASS  rtl          7 of 7 items passed, 932 s
   PASS  gatesim      24 of 24 items passed, 967 s
   PASS  ir           2 of 2 items passed, 968 s
   PASS  mutants      2 of 2 items passed, 1146 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures:
     bench_dispatch_per_kclk=1000 bench_event_latency_clk=12 synth_cells=16476
     die_area_um2=4.1595e+06 core_area_um2=4.0174e+06 cell_area_um2=3.8543e+05
     wire_length_um=1.5301e+06 power_mw=102.33 period_ns=7.407
     setup_slack_ns=0.60462 hold_slack_ns=0.12897 timed_endpoints=22739
     exceptions=16 excepted_endpoints=11114 max_delays_ns=17.407
   SIGNOFF PASS dds_top: 31 passed; not applicable: frozen, rebuilt, faults
