022 Review findings on release 1.0: routed equivalence, hand-off SPEF, restart count
====================================================================================

The review of release 1.0 raised three findings. All runs below read the release
layouts (ch-14 and top-24) as ``build/dds_channel/final`` and ``build/dds_top/final``
hold them, on six cores, without rebuilding either level.

Routed netlists against the RTL
-------------------------------

Sign-off's RTL comparison passed at both levels but left 169 compare points of the
partition (the envelope products) and 44 of the top (the phase multiplier's partial
products) to random simulation. CI proved only the placed partition. We added
``mk/equiv.mk``, which proves each routed netlist against its RTL with the
equivalence checker, ``scan_en`` held at 0 and the scan outputs taken off:

- ``equiv-routed-channel``: the partition's routed netlist against its RTL.
- ``equiv-routed-top``: the top's routed netlist against the top RTL, with
  ``dds_channel`` a black box compared at its pins, both clocks listed and the
  control rule off.
- ``equiv-eco-top``: release 1.1's ECO netlist (``build/eco/final/dds_top.v``)
  against the patched copy that ``make eco-src`` writes, set up as the top.
- ``test-equiv-routed``: each check on a copy of its netlist with two inputs of one
  gate swapped, made at run time from the case in ``tests/cases/equiv``. A pass, or
  a run that ends without an answer, fails the test.

The verdict passes only when every compare point is proved and none is open,
broken or skipped, and when the cells that the checker leaves out are exactly the
netlist's fill cells (dropped) and antenna diodes (let off as loads). A point that
stays undecided fails with the checker's reason.

.. code-block:: text

   PASS equivalence routed_channel: 765 of 765 compare points (50 outputs, 706 macro and partition pins, 9 sequential-cell inputs), 0 open, 0 broken, 0 skipped; 25346 fill cells dropped, 0 antenna cells let off; 7 s
   PASS equivalence routed_top: 1415 of 1415 compare points (197 outputs, 1212 macro and partition pins, 6 sequential-cell inputs), 0 open, 0 broken, 0 skipped; 29771 fill cells dropped, 543 antenna cells let off; 4 s
   PASS equivalence eco_top: 1415 of 1415 compare points (197 outputs, 1212 macro and partition pins, 6 sequential-cell inputs), 0 open, 0 broken, 0 skipped; 29694 fill cells dropped, 543 antenna cells let off; 3 s
   TEST PASS the routed_channel check fails case envelope_product (dds_channel: swap_pins at sg13g2_a21oi_1 _20310_, A1 on _07845_ and B1 on _07846_, in the cone of u_envelope.product_high[7]): differs at sample[1] in frame 62, 38 s
   TEST PASS the routed_top check fails case phase_product (dds_top: swap_pins at sg13g2_o21ai_1 _20814_, A1 on _07918_ and B1 on net3218, in the cone of u_timeline.u_phase_mult.p11[5]): differs at u_chan3.upd_word[45] in frame 41, 52 s
   TEST PASS the eco_top check fails case phase_product (dds_top: swap_pins at sg13g2_o21ai_1 _20814_, A1 on _07918_ and B1 on net3218, in the cone of u_timeline.u_phase_mult.p11[5]): differs at u_chan3.upd_word[46] in frame 39, 20 s

.. list-table::
   :header-rows: 1

   * - Check
     - Compare points proved
     - Undecided
     - Run time
     - Planted fault found in
   * - ``equiv-routed-channel``
     - 765 of 765
     - 0
     - 7 to 9 s
     - 24 to 39 s
   * - ``equiv-routed-top``
     - 1,415 of 1,415
     - 0
     - 3 to 4 s
     - 37 to 52 s
   * - ``equiv-eco-top``
     - 1,415 of 1,415
     - 0
     - 3 s
     - 20 s

The ECO netlist was the one written at 08:36 (MD5 ``a34c16f8``), and
``make test-equiv-routed`` ran all three cases in 86 s. The differing output of a
planted case changes from run to run, since the checker searches on six threads.

The checker matches registers freely and compares the outputs and the pins of the
SRAMs and partitions, so its counts are smaller than sign-off's register by
register counts. The envelope products and the phase multiplier feed those pins,
and both planted faults sit in their cones, so the points that sign-off left to
random runs are now proved at both levels. The top's proof with the control rule
off does not look at glitches on clocks and resets or at crossings, which stay
with sign-off's crossings check.

Before the ECO netlist was built, ``equiv-eco-top`` was run once on release 1.0's
routed top against the patched copy. It fails as it must, since release 1.1 changes
what the AHB slave returns:

.. code-block:: text

   FAIL equivalence eco_top: differences found (exit 1), 1415 of 1415 compare points (197 outputs, 1212 macro and partition pins, 6 sequential-cell inputs), 0 open, 0 broken, 0 skipped; 41 s
     differs at ahb_hrdata[0] in frame 3

What failed on the way:

- The first top run gave the partition's timing view to the reference as a
  library, so the reference took ``dds_channel`` as a library cell that the job
  did not define, and the checker refused the job. The top now names the
  partition as a black box only, and the reference writes its ports from the RTL.
- A run with a budget of 2 s ended without an answer and failed, as intended:
  ``FAIL equivalence routed_channel: no answer within the budget (exit 2)``.

Hand-off SPEF
-------------

The hand-off SPEF comes from OpenROAD's extractor. We ran the same script
(``flow/handoff/spef.tcl``) on the router and on OpenROAD for both routed DEFs, and
compared every net's total capacitance with the slow-corner SPEF of ``signoff run
--only slack`` on the same layouts (``build/review/slack_ch`` and
``build/review/slack_top``, 48 s and 77 s). OpenROAD's files equal sign-off's
apart from the date line. One timing script read each SPEF with the project's
constraints. With sign-off's SPEF it repeats sign-off's figures (partition setup
+0.227 ns, top recovery +0.605 ns, hold +0.085 and +0.129 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - OpenROAD, as sign-off
     - Router
   * - partition net capacitance, slow
     - 143.77 pF
     - 149.17 pF (+3.75%)
   * - top net capacitance, slow
     - 278.94 pF
     - 283.03 pF (+1.47%)
   * - per-net difference, median and 95th percentile, partition
     - 0
     - 6.9% and 21.2%
   * - per-net difference, median and 95th percentile, top
     - 0
     - 5.1% and 18.8%
   * - largest difference on one net
     - 0
     - +5.50 fF (partition), -12.76 fF on ``ahb_hwdata[15]`` (top)
   * - partition setup, func, slow
     - +0.227 ns
     - +0.138 ns
   * - top setup, func, slow
     - +0.758 ns
     - +0.687 ns
   * - top recovery, shift, slow
     - +0.605 ns
     - +0.593 ns
   * - hold, func, fast, partition and top
     - +0.085 and +0.129 ns
     - +0.084 and +0.130 ns
   * - extraction time, partition and top
     - 6.4 and 7.8 s
     - 2.0 and 2.8 s

The router's extraction does not agree with sign-off's as OpenROAD's does, so the
hand-off SPEF stays on OpenROAD and ``tools/README.rst`` now gives these figures as
the reason. Three other settings of the router were tried on the partition. Its
resistance and coupling limits set as OpenROAD's log states them (50 ohm,
0.1 fF), its coupling reach and context depth, and resistance from the LEF all left
149.17 pF. Its older extraction engines read 145.61 pF (+1.27%), still 3.7% off per
net at the median. ``mk/handoff.mk`` is unchanged.

Restart sample clocks
---------------------

``restart`` checks 18,894 sample clocks in the simulator and 18,882 in Verilator
(``make bench`` and ``make bench-verilator`` with ``BENCH_RUNS=restart``, both
BENCH PASS). We traced both in a copy of the testbench that prints the clock count
after every step of the run. The traces agree clock for clock until the first
delay of the loop that resets the sample domain right after a sync restart. That
loop waits ``$urandom_range(100, 3000)`` ps before it asserts ``smp_rst_n``, and
the two simulators draw different values from one seed (565 and 2115 ps for the
first delay, and 1569923319 and 3072460589 for the first ``$urandom`` after
``$urandom(1)`` in a three-line module). ``wait_ring_open`` polls ``STATUS`` in
rounds of eight reads, about 13 sample clocks, so a release that lands in another
round moves the rest of the run by a round. Three of the eight delays did so here,
and the rest of the run differs by a clock or none.

.. list-table::
   :header-rows: 1

   * - Run
     - Sample clocks
   * - simulator, seed 1
     - 18,894
   * - Verilator, seed 1
     - 18,882
   * - simulator and Verilator, the eight delays fixed to the simulator's draws
     - 18,894 and 18,894, every step at the same clock
   * - simulator, seeds 2, 3 and 4
     - 18,881, 18,892 and 18,881

This is no race, so ``tb/`` is unchanged. The two counts differ because the
language leaves the random generator to each simulator, and this one run takes
part of its timing from it.

Not done
--------

- ``equiv-eco-top`` proved the ECO netlist of 08:36 here. ``make signoff`` ran it
  again on the final ECO layout, and it passed there (record 023).
- The router's extraction was compared on the release layouts only.
