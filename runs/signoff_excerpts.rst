Sign-off excerpts
=================

Base layer 3 at the head
------------------------

These are the lines that the sign-off command (version 1.6d) printed for the
recorded runs ch-28 and top-37 of base layer 3, made by ``make signoff RECORD=1``
on a clean clone of 4b5e13e from 01:58 to 02:39 on 27 December. The head is not a
release, so no release run was made. Long lines of figures are wrapped.

dds_channel, recorded run ch-28
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dds_channel.toml --record`` from 01:58 to 02:11, output in
``build/signoff/dds_channel.whole``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
           note: the design has 14025 of the 32000 cells planned
   PASS  placement    3 of 3 items passed, 10 s
   PASS  structure    7 of 7 items passed, 14 s
           note: unread inputs that are listed: 1
   PASS  grid         7 of 7 items passed, 18 s
   PASS  antenna      1 of 1 items passed, 19 s
   PASS  crossings    2 of 2 items passed, 112 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  parasitics   3 of 3 items passed, 141 s
   PASS  corners      12 of 12 items passed, 141 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  electrical   19 of 19 items passed, 141 s
   PASS  slack        42 of 42 items passed, 141 s
   PASS  macros       11 of 11 items passed, 310 s
   PASS  equiv        6 of 6 items passed, 439 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1]
   PASS  lvs          11 of 11 items passed, 494 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  exceptions   3 of 3 items passed, 580 s
   PASS  clocks       10 of 10 items passed, 580 s
   PASS  constrained  19 of 19 items passed, 580 s
   PASS  sdc          20 of 20 items passed, 580 s
   PASS  bench        15 of 15 items passed, 593 s
           note: tested through a level above, as dds_tb.dut.u_chan0, dds_tb.dut.u_chan1, dds_tb.dut.u_chan2, dds_tb.dut.u_chan3
   PASS  drc          3 of 3 items passed, 604 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  routing      6 of 6 items passed, 623 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  coverage     3 of 3 items passed, 626 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   PASS  power        3 of 3 items passed, 639 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  gatesim      24 of 24 items passed, 684 s
   PASS  ir           2 of 2 items passed, 694 s
           note: static, with ideal supplies: VDD over its 20 pin shapes on TopMetal1; VSS over its 20 pin shapes on TopMetal1
   PASS  rtl          7 of 7 items passed, 759 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1]
           note: not a full proof: 168 of 7119 compare points rest on 20000 random cycles (g_tone[0].u_tone.envelope_high[10], g_tone[0].u_tone.envelope_high[11], g_tone[0].u_tone.envelope_high[12] and 165 more)
   PASS  mutants      2 of 2 items passed, 775 s
           note: survivor 14 (all): rtl/channel/envelope.sv:228: u_envelope.preread_busy is never reset
           note: survivor 92 (control): rtl/channel/envelope.sv:366: u_envelope.start inverted as the condition of 'end else if (start) begin', in the logic of u_envelope.fetch_hold
           note: survivor 97 (control): rtl/channel/envelope.sv:305: u_envelope.start stuck at 1 in 'start || moving', in the logic of u_envelope.env_enable
           note: survivor 101 (control): rtl/channel/update_fifo.sv:141: u_update_fifo.empty stuck at 1
           note: survivor 109 (control): rtl/channel/envelope.sv:118: u_envelope.moving stuck at 1
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_dispatch_per_kclk=1000 bench_event_latency_clk=12 synth_cells=14577
     die_area_um2=7.635e+05 core_area_um2=7.4112e+05 cell_area_um2=2.8087e+05 wire_length_um=8.5353e+05
     power_mw=19.014 period_ns=7.407 setup_slack_ns=0.36039 hold_slack_ns=0.089502
     timed_endpoints=13230 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS dds_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

dds_top, recorded run top-37
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dds_top.toml --record`` from 02:11 to 02:31, output in
``build/signoff/dds_top.whole``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
           note: cells inside dds_channel are not counted
   PASS  structure    7 of 7 items passed, 31 s
           note: unread inputs that are listed: 1
   PASS  antenna      1 of 1 items passed, 31 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  crossings    9 of 9 items passed, 59 s
           note: crossings inside RM_IHPSG13_2P_256x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/fab_rst_n, other/smp_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 78 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  routing      6 of 6 items passed, 253 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  parasitics   3 of 3 items passed, 292 s
   PASS  electrical   19 of 19 items passed, 293 s
   PASS  corners      12 of 12 items passed, 294 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        48 of 48 items passed, 294 s
           note: timed by the project's Liberty views as given, not flat: dds_channel
   PASS  power        4 of 4 items passed, 298 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of dds_channel is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  placement    3 of 3 items passed, 376 s
   PASS  coverage     3 of 3 items passed, 392 s
           note: 3 points in constant functions, or in code that constants switch off, are not counted
   PASS  lvs          11 of 11 items passed, 408 s
           note: black boxes, not checked inside: dds_channel (passed in /var/cache/trestle-dds/l3b/signoff/dds_channel.whole/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  constrained  19 of 19 items passed, 535 s
           note: timed by set_max_delay alone, with no port budget: smp_rst_n
   PASS  clocks       16 of 16 items passed, 536 s
   PASS  exceptions   3 of 3 items passed, 536 s
   PASS  sdc          21 of 21 items passed, 536 s
   PASS  rtl          7 of 7 items passed, 582 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 45 of 12125 compare points rest on 20000 random cycles (u_timeline.u_phase_mult.p00[10], u_timeline.u_phase_mult.p00[11], u_timeline.u_phase_mult.p00[12] and 42 more)
   PASS  bench        16 of 16 items passed, 617 s
   PASS  macros       11 of 11 items passed, 747 s
           note: RM_IHPSG13_1P_256x16_c2_bm_bist is not placed at this level, so its views were not compared
   PASS  ir           2 of 2 items passed, 759 s
           note: static, with ideal supplies: VDD over its 147 pin shapes on TopMetal2; VSS over its 144 pin shapes on TopMetal2
   PASS  gatesim      24 of 24 items passed, 874 s
   PASS  drc          3 of 3 items passed, 1033 s
           note: black boxes, not checked inside: dds_channel (passed in /var/cache/trestle-dds/l3b/signoff/dds_channel.whole/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1159 s
           note: all: set aside by rule, without proof, and redrawn: 24, 26. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 15 (all): rtl/lib/sync_3ff.sv:15: u_ring.u_rd_gray_sync.meta is never reset
           note: survivor 29 (all): rtl/channel/envelope.sv:118: u_chan1.u_envelope.look_end[20] stuck at 1 in 'look_position != look_end[23:0]', in the logic of u_chan1.u_envelope.moving (Yosys's $ne, pin B, bit 20 of 24)
           note: survivor 31 (all): rtl/top/timeline.sv:369: u_timeline.time_zero is never reset
           note: survivor 105 (control): rtl/channel/envelope.sv:305: u_chan0.u_envelope.moving stuck at 1 in 'start || moving', in the logic of u_chan0.u_envelope.env_enable
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_dispatch_per_kclk=1000 bench_event_latency_clk=12 synth_cells=16473
     die_area_um2=4.1595e+06 core_area_um2=4.0174e+06 cell_area_um2=3.9788e+05
     wire_length_um=1.5226e+06 power_mw=102.97 period_ns=7.407 setup_slack_ns=0.5349
     hold_slack_ns=0.067656 timed_endpoints=22957 exceptions=16 excepted_endpoints=11222
     max_delays_ns=17.407
   SIGNOFF PASS dds_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Release 2.1
-----------

These are the lines that the sign-off command (version 1.6d) printed for the
release runs of release 2.1, one line a check with its notes, then the figures
and the verdict, in the order the checks finished. Each run's ``report.json`` in its
output folder holds the same verdicts with every item and figure. The three runs
read the layouts that the recorded runs ch-24, top-33 and eco-09 had built with
``make signoff RECORD=1`` on a clean clone of 16dd85a, after ``make handoff`` and
``make handoff-eco`` in the same checkout, and compared the figures with that
record (the record check) and the project with the lock. ``dds_top`` is release
2.0's top, rebuilt unchanged, and ``dds_top_eco`` release 2.1's. Record ``025``
gives all of them, record ``024`` the release runs of release 2.0, ``023`` those
of release 1.1 and ``019`` those of release 1.0. Paths into the checkout's build
folder are shortened to ``build/``.

dds_channel, release run ch-25
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dds_channel.toml --release`` from 20:32 to 20:38, output in
``build/signoff/dds_channel.release``. Every check passed.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
           note: the design has 14025 of the 32000 cells planned
   PASS  structure    7 of 7 items passed, 15 s
           note: unread inputs that are listed: 1
   PASS  antenna      1 of 1 items passed, 22 s
   PASS  crossings    2 of 2 items passed, 41 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  placement    3 of 3 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 83 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1]
   PASS  grid         7 of 7 items passed, 88 s
   PASS  bench        15 of 15 items passed, 93 s
           note: tested through a level above, as dds_tb.dut.u_chan0, dds_tb.dut.u_chan1, dds_tb.dut.u_chan2, dds_tb.dut.u_chan3
   PASS  parasitics   3 of 3 items passed, 101 s
   PASS  electrical   19 of 19 items passed, 102 s
   PASS  corners      12 of 12 items passed, 102 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        42 of 42 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 107 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       11 of 11 items passed, 114 s
   PASS  routing      6 of 6 items passed, 116 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  exceptions   3 of 3 items passed, 140 s
   PASS  constrained  19 of 19 items passed, 140 s
   PASS  clocks       10 of 10 items passed, 140 s
   PASS  sdc          20 of 20 items passed, 140 s
   PASS  lvs          11 of 11 items passed, 183 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  gatesim      24 of 24 items passed, 213 s
   PASS  drc          3 of 3 items passed, 245 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 263 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1]
           note: not a full proof: 168 of 7119 compare points rest on 20000 random cycles (g_tone[0].u_tone.envelope_high[10], g_tone[0].u_tone.envelope_high[11], g_tone[0].u_tone.envelope_high[12] and 165 more)
   PASS  mutants      2 of 2 items passed, 273 s
           note: survivor 14 (all): rtl/channel/envelope.sv:228: u_envelope.preread_busy is never reset
           note: survivor 92 (control): rtl/channel/envelope.sv:366: u_envelope.start inverted as the condition of 'end else if (start) begin', in the logic of u_envelope.fetch_hold
           note: survivor 97 (control): rtl/channel/envelope.sv:305: u_envelope.start stuck at 1 in 'start || moving', in the logic of u_envelope.env_enable
           note: survivor 101 (control): rtl/channel/update_fifo.sv:141: u_update_fifo.empty stuck at 1
           note: survivor 109 (control): rtl/channel/envelope.sv:118: u_envelope.moving stuck at 1
   PASS  power        3 of 3 items passed, 290 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 318 s
           note: static, with ideal supplies: VDD over its 20 pin shapes on TopMetal1; VSS over its 20 pin shapes on TopMetal1
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_dispatch_per_kclk=1000 bench_event_latency_clk=12 synth_cells=14577 die_area_um2=7.635e+05 core_area_um2=7.4112e+05 cell_area_um2=2.8087e+05 wire_length_um=8.5353e+05 power_mw=18.734 period_ns=7.407 setup_slack_ns=0.36039 hold_slack_ns=0.089502 timed_endpoints=13230 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS dds_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

dds_top, release run top-34
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dds_top.toml --release`` from 20:38 to 20:45, output in
``build/signoff/dds_top.release``. Every check passed.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
           note: cells inside dds_channel are not counted
   PASS  placement    3 of 3 items passed, 13 s
   PASS  structure    7 of 7 items passed, 20 s
           note: unread inputs that are listed: 1
   PASS  antenna      1 of 1 items passed, 32 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  macros       11 of 11 items passed, 65 s
           note: RM_IHPSG13_1P_256x16_c2_bm_bist is not placed at this level, so its views were not compared
   PASS  parasitics   3 of 3 items passed, 67 s
   PASS  electrical   19 of 19 items passed, 68 s
   PASS  corners      12 of 12 items passed, 70 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        48 of 48 items passed, 73 s
           note: timed by the project's Liberty views as given, not flat: dds_channel
   PASS  crossings    9 of 9 items passed, 75 s
           note: crossings inside RM_IHPSG13_2P_256x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/fab_rst_n, other/smp_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 81 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  bench        16 of 16 items passed, 135 s
   PASS  exceptions   3 of 3 items passed, 138 s
   PASS  constrained  19 of 19 items passed, 139 s
           note: timed by set_max_delay alone, with no port budget: smp_rst_n
   PASS  clocks       16 of 16 items passed, 139 s
   PASS  sdc          21 of 21 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 148 s
           note: 3 points in constant functions, or in code that constants switch off, are not counted
   PASS  routing      6 of 6 items passed, 193 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        4 of 4 items passed, 266 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of dds_channel is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  gatesim      24 of 24 items passed, 266 s
   PASS  ir           2 of 2 items passed, 358 s
           note: static, with ideal supplies: VDD over its 147 pin shapes on TopMetal2; VSS over its 144 pin shapes on TopMetal2
   PASS  rtl          7 of 7 items passed, 370 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 44 of 12122 compare points rest on 20000 random cycles (u_timeline.u_phase_mult.p00[10], u_timeline.u_phase_mult.p00[11], u_timeline.u_phase_mult.p00[12] and 41 more)
   PASS  lvs          11 of 11 items passed, 390 s
           note: black boxes, not checked inside: dds_channel (passed in build/signoff/dds_channel.release/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 394 s
           note: black boxes, not checked inside: dds_channel (passed in build/signoff/dds_channel.release/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 441 s
           note: all: set aside by rule, without proof, and redrawn: 24, 26. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 15 (all): rtl/lib/sync_3ff.sv:15: u_ring.u_rd_gray_sync.meta is never reset
           note: survivor 29 (all): rtl/channel/envelope.sv:118: u_chan1.u_envelope.look_end[20] stuck at 1 in 'look_position != look_end[23:0]', in the logic of u_chan1.u_envelope.moving (Yosys's $ne, pin B, bit 20 of 24)
           note: survivor 31 (all): rtl/top/timeline.sv:369: u_timeline.time_zero is never reset
           note: survivor 105 (control): rtl/channel/envelope.sv:305: u_chan0.u_envelope.moving stuck at 1 in 'start || moving', in the logic of u_chan0.u_envelope.env_enable
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_dispatch_per_kclk=1000 bench_event_latency_clk=12 synth_cells=16620 die_area_um2=4.1595e+06 core_area_um2=4.0174e+06 cell_area_um2=3.9894e+05 wire_length_um=1.5551e+06 power_mw=102.79 period_ns=7.407 setup_slack_ns=0.59429 hold_slack_ns=0.083366 timed_endpoints=22951 exceptions=16 excepted_endpoints=11222 max_delays_ns=17.407
   SIGNOFF PASS dds_top: 31 passed; not applicable: frozen, rebuilt, faults

dds_top_eco, release run eco-10
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dds_top_eco.toml --release`` from 20:45 to 20:53, output in
``build/signoff/dds_top_eco.release``. Every check passed.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
           note: cells inside dds_channel are not counted
   PASS  structure    7 of 7 items passed, 24 s
           note: unread inputs that are listed: 1
   PASS  antenna      1 of 1 items passed, 36 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  placement    3 of 3 items passed, 51 s
   PASS  crossings    9 of 9 items passed, 73 s
           note: crossings inside RM_IHPSG13_2P_256x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/fab_rst_n, other/smp_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  macros       11 of 11 items passed, 78 s
           note: RM_IHPSG13_1P_256x16_c2_bm_bist is not placed at this level, so its views were not compared
   PASS  bench        16 of 16 items passed, 80 s
   PASS  parasitics   3 of 3 items passed, 88 s
   PASS  electrical   19 of 19 items passed, 89 s
   PASS  corners      12 of 12 items passed, 91 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  equiv        6 of 6 items passed, 93 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  slack        48 of 48 items passed, 93 s
           note: timed by the project's Liberty views as given, not flat: dds_channel
   PASS  coverage     3 of 3 items passed, 121 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   PASS  exceptions   3 of 3 items passed, 169 s
   PASS  clocks       16 of 16 items passed, 170 s
   PASS  constrained  19 of 19 items passed, 171 s
           note: timed by set_max_delay alone, with no port budget: smp_rst_n
   PASS  frozen       13 of 13 items passed, 172 s
   PASS  sdc          21 of 21 items passed, 173 s
   PASS  routing      6 of 6 items passed, 240 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 266 s
   PASS  power        4 of 4 items passed, 294 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of dds_channel is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 373 s
           note: static, with ideal supplies: VDD over its 147 pin shapes on TopMetal2; VSS over its 144 pin shapes on TopMetal2
   PASS  rtl          7 of 7 items passed, 373 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 45 of 12125 compare points rest on 20000 random cycles (u_timeline.u_phase_mult.p00[10], u_timeline.u_phase_mult.p00[11], u_timeline.u_phase_mult.p00[12] and 42 more)
   PASS  lvs          11 of 11 items passed, 406 s
           note: black boxes, not checked inside: dds_channel (passed in build/signoff/dds_channel.release/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 406 s
           note: black boxes, not checked inside: dds_channel (passed in build/signoff/dds_channel.release/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 434 s
           note: all: set aside by rule, without proof, and redrawn: 24, 26. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 15 (all): ../..build/eco/src/rtl/lib/sync_3ff.sv:15: u_ring.u_rd_gray_sync.meta is never reset
           note: survivor 29 (all): ../..build/eco/src/rtl/channel/envelope.sv:118: u_chan1.u_envelope.look_end[20] stuck at 1 in 'look_position != look_end[23:0]', in the logic of u_chan1.u_envelope.moving (Yosys's $ne, pin B, bit 20 of 24)
           note: survivor 31 (all): ../..build/eco/src/rtl/top/timeline.sv:369: u_timeline.time_zero is never reset
           note: survivor 105 (control): ../..build/eco/src/rtl/channel/envelope.sv:305: u_chan0.u_envelope.moving stuck at 1 in 'start || moving', in the logic of u_chan0.u_envelope.env_enable
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_dispatch_per_kclk=1000 bench_event_latency_clk=12 synth_cells=16476 die_area_um2=4.1595e+06 core_area_um2=4.0174e+06 cell_area_um2=3.9894e+05 wire_length_um=1.5556e+06 power_mw=102.79 period_ns=7.407 setup_slack_ns=0.59425 hold_slack_ns=0.083366 timed_endpoints=22953 exceptions=16 excepted_endpoints=11222 max_delays_ns=17.407
   SIGNOFF PASS dds_top_eco: 32 passed; not applicable: rebuilt, faults
