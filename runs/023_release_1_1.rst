023 Release 1.1: recorded runs, hand-off and release runs
==========================================================

Release 1.1 adds the ``RING_LOW`` register, taken as an ECO on release 1.0's
routed top (records 020 and 021). Once the ECO, its testbench and the review
findings were in, ``make signoff RECORD=1`` ran on a clean clone of 9cb2170 with an
empty ``build`` folder and the lock folder beside it, from 10:19 to 11:25
(3,939 s). It built both levels from RTL to GDS and the ECO on the routed top, ran
one whole sign-off a configuration in turn (ch-16, top-26, eco-04), then every
project check with its failing case, on both tops. The same checkout then built
the hand-off views of both releases (``make handoff``, 42 s) and ran the release
runs.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dds_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dds_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dds_top_eco: 31 passed; not applicable: rebuilt, faults, record

The lock was compared in all three. Record is N/A on a recording run, since its
figures went to ``runs/signoff.csv``. ch-16 and top-26 rebuilt the layouts of ch-14
and top-24 from the unchanged ``rtl/`` (same DEF), and gave their figures again.
The ECO's layout is the one that record 021 describes (DEF md5 ``6a85bae8``).

The project's checks then passed, 14 steps of 14:

.. code-block:: text

   own-checks        CHECK PASS own_flat_timing, own_skew, own_utilization, own_compliance,
                     own_tm2, own_current_density, own_clock_slew
   own-tests         pass
   gate-checks       CHECK PASS scan shift and xcheck at both levels, and their bad cases (4 and 3)
   eco-own-checks    CHECK PASS eco_flat_timing, eco_skew, eco_compliance, eco_tm2, eco_current_density
   eco-gate-checks   SCAN PASS: 12 chains, 2844 edges shifted, 22052 bits checked; xcheck pass
   test-eco-cones    pass
   equiv-routed-channel, equiv-routed-top, equiv-eco-top, test-equiv-routed    pass
   formal-timeline, test-formal-timeline, check-floorplan-top-listed, test-check-floorplan    pass

Release 1.0 against release 1.1
-------------------------------

Sign-off figures of top-26 and eco-04, and the project's own checks on each layout.
Slack in ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (top-26)
     - Release 1.1 (eco-04)
   * - ``func`` setup, slow
     - +0.758 (ring read data into the phase multiplier)
     - +0.114 (``ahb_haddr[6]`` into ``u_ahb.hrdata[12]``)
   * - ``func`` setup, typical and fast
     - +2.287 and +3.093
     - +1.946 and +2.963
   * - ``shift`` setup and recovery, slow
     - +1.382 and +0.605
     - +1.349 and +0.562
   * - hold, slow and fast
     - +0.358 and +0.129
     - +0.357 and +0.129
   * - output setup, slow (``smp_data[2]``)
     - +0.823
     - +0.809
   * - flat timing, ``fab_clk`` setup and hold
     - +0.734 and +0.124
     - +0.082 and +0.123
   * - flat timing, ``smp_clk`` setup and hold
     - +0.138 and +0.109
     - +0.138 and +0.109
   * - sample-clock skew, slow (own check)
     - 0.353 ns
     - 0.359 ns
   * - cells and cell area (no fill)
     - 20,981 and 385,431 um2
     - 21,085 and 387,122 um2
   * - wire length and vias
     - 1,530,138 um and 165,557
     - 1,552,133 um and 169,440
   * - DRC, LVS, antennas, router violations
     - 0, clean, pass, 0
     - 0, clean, pass, 0
   * - static IR drop (estimate)
     - 0.173%
     - 0.173%
   * - current density, worst (own check)
     - 49% of the limit (VSS, Metal1)
     - 50% of the limit (VSS, Metal1)
   * - power, workload, typical (estimate)
     - 102.33 mW
     - 102.43 mW
   * - compliance (own check)
     - 134 trunks, 0 below Metal4; 7,351 padded cells, 0 crowded; 79,189 Metal5
       shapes, 0 on reserved tracks
     - 134 trunks, 0 below Metal4; 7,393 padded cells, 0 crowded; 80,204 Metal5
       shapes, 0 on reserved tracks
   * - coverage, lines and branches
     - 99.80% and 99.89%
     - 99.80% and 99.89%
   * - mutants, all and control
     - 27 of 30 and 19 of 20
     - 27 of 30 and 19 of 20

The ECO spent most of the fabric clock's setup margin on one path kind: the AHB
address through the old decode into the new read mux and ``write_index``. On the
worst path an old ``sg13g2_nand4_1`` of the read mux now drives a new gate over
47 fF, with a 0.89 ns slew and 0.78 ns of delay. The ECO's repair sizes a start
cell only where the larger cell fits in place, and left this one as it was. Record
021 describes why a buffer on such nets made the slack worse.
The AHB-Lite budget still holds with 0.114 ns to spare. The sample domain is
untouched, and its flat figures are those of release 1.0. The sample clock arrives
14 ps later at the slow corner (1.968 against 1.954 ns), because the router
rerouted pieces of its wiring beside the ECO.

ECO targets
-----------

Set in ``signoff/dds_top_eco.toml`` before eco-04 and derived in record 021 from
the patch before layout. The frozen check of eco-03 had measured the figures
already, so the bounds were not written blind. The ``[frozen]`` check passed ports, pins, pin order,
outline, placement and clock tree, with the 244 removed gates and the nine
``RING_LOW`` flops under ``except``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - eco-04
   * - ``cells_added``
     - 400
     - 348
   * - ``cells_removed``
     - 300
     - 244
   * - ``cells_resized``
     - 41
     - 9
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 1,600
     - 1,332

Hand-off
--------

``make handoff`` wrote ``build/handoff/dds_channel`` (run ch-16) and
``build/handoff/dds_top`` (top-26) for release 1.0, and ``build/handoff_1.1/dds_top``
(eco-04) for release 1.1, 21 views each, with every abstract and constraint check
passing. The manifests name commit 9cb2170 with ``runs/signoff.csv`` changed, which
the recording run writes.

.. code-block:: text

   PASS hand-off dds_top: 21 views in build/handoff_1.1/dds_top, run eco-04, commit 9cb2170
   PASS abstract dds_top: 1180 reserved tracks with 0 meetings, closed layers Metal1 Metal2 Metal3 Metal4 Metal5, 382 signal pins with 0 misplaced, supply on TopMetal2
   PASS compliance dds_top: 134 trunks with 0 segments below Metal4, 7393 padded cells with 0 crowded, 80204 Metal5 shapes with 0 on reserved tracks
   PASS abstract comparison: outline, 384 pins and 1282 obstruction shapes on 7 layers agree; antenna data differs on 4 pins
   PASS view comparison: 382 pins with the same arcs; 1059 tables on 368 pins moved by more than 0.005 ns   (slow)
   PASS view comparison: 382 pins with the same arcs; 865 tables on 360 pins moved by more than 0.005 ns    (typical)
   PASS view comparison: 382 pins with the same arcs; 462 tables on 178 pins moved by more than 0.005 ns    (fast)

The abstracts agree in outline, pin shapes and obstructions. The antenna figures
changed on four pins, whose nets the ECO rewired or the router rerouted:
``ahb_hwdata[8]`` (a ``RING_LOW`` bit; maximum area ratio on Metal5 11.4 to 19.2),
``ahb_hwdata[29]`` (rerouted beside the ECO; 25.1 to 26.2), ``ahb_hwrite`` (into the
new write decode; 120.8 to 131.4) and ``scan_en`` (the nine new flops' scan enable).

The view comparison takes the largest entry of each table. Largest moves at the
slow corner, in ns:

.. list-table::
   :header-rows: 1

   * - Arcs
     - Change
     - Cause
   * - ``ahb_hwdata`` setup
     - -0.364 to +0.815
     - the read mux and the ring-low compare behind the written data
   * - ``ahb_haddr`` setup
     - up to +0.779
     - the address decode into the new cones
   * - ``ahb_hsize``, ``ahb_hwrite`` setup
     - up to +0.261 and +0.091
     - the same decode
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hready`` setup and hold
     - down by up to 0.222
     - the transfer decode, which the new cones rebuilt
   * - ``ahb_hrdata`` clock to output
     - up to +0.258
     - rerouted wiring beside the new cells, not traced further
   * - ``fab_clk`` minimum period
     - 8.624 to 9.321
     - the worst internal fabric path above
   * - ``scan_out``, ``smp_data`` clock to output
     - up to +0.171 and +0.056
     - the later sample-clock arrival and rerouted wiring
   * - ``ebus_*``, ``smp_sync``, resets
     - below 0.04
     -

The 1.1 scan list shows the nine flops in chain 10 at positions 413 to 421, ahead of
``u_ahb.hrdata[19]``, which makes that chain 503 flops long (494 in release 1.0).

Release runs
------------

``signoff run --release`` ran on each configuration in turn, in the same checkout
after ``make handoff``: ch-17 on ``dds_channel`` (11:32 to 11:50), top-27 on
``dds_top``, release 1.0 (11:50 to 12:10), and eco-05 on ``dds_top_eco``, release 1.1
(12:10 to 12:21). Each compared the lock and the record.

.. code-block:: text

   SIGNOFF PASS dds_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dds_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dds_top_eco: 32 passed; not applicable: rebuilt, faults

``runs/signoff_excerpts.rst`` holds every check line of the three runs. The release
bar leaves the kit's extra DRC rules out above 10,000 cells, so the release runs
checked the kit's main deck only, where the recorded runs had checked both. The
ECO's run left the partitions out of the top's DRC and LVS on the partition's
release verdict, and its RTL comparison left 45 compare points of the phase
multiplier to random cycles, which ``equiv-eco-top`` proves. After the release
runs, ``make test-handoff`` passed in the same checkout: the read-back of both
releases' top views, both comparisons and every failing case. The read-back of
release 1.1 (``make handoff-eco-readback``, added after 9cb2170 and run there with
its rule copied in) read the AHB-Lite inputs at +0.103 ns through the views
against the block's +0.116 ns at the slow corner, and every other port within
0.05 ns but the excused ``smp_rst_n``, as in release 1.0.

CI
--

``.ci/run`` on a clean clone of 9cb2170 with an empty HOME passed 13 steps of 13 in
1,411 s, while the recording run above used the other cores, on a clean clone
of 090f599 in 981 s with the machine to itself, and on a clean clone of 009f73e,
the last commit before the release commit, in 961 s.

What failed on the way
----------------------

- The first ``make handoff-eco`` asked for the partition's Metal5 list before its
  compliance report, and the grouped rule wrote the report over the list, so the
  top's compliance check stopped on a list without its partition line. The rule
  now names the report in full.
- The same call took release 1.0's partition views as intermediate files and
  deleted them at the end. They are now kept.
- eco-03's DRC run, made without the partition's verdict, checked the partitions
  inside the top and found the Metal1 pin corners noted in the run table.

Not run
-------

- The mutant draw of the ECO configuration holds no mutant of the new logic. The
  21 hand mutants of record 020 cover it, in the simulator, outside sign-off.
