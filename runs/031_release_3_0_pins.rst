031 Release 3.0 again: release 1.0's partition pins, the SRAM branch and the top's reset trees
==============================================================================================

Release 3.0 was first cut at 91be2e5 (record 030) with two release conditions
unmet: the partition's abstract differed from release 1.0's list in 118 of its
124 pins, and the top placed at 60.1% against the plan's 60.0%. This record gives
the layouts that met both, from the flow changes below, and their recording run.
The RTL, the constraints and the outline are those of record 030.

Flow changes
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause, read in the reports
     - Figure at global route or routed
   * - The partition's 124 signal pins placed from release 1.0's committed pin
       list (ea881e5), in place of ``place_pins`` on the netlist. A port that
       the list lacks, or a listed pin that the netlist lacks, stops the
       floorplan.
     - ``make compare-abstracts`` on ch-29's layout: 118 pins moved along the
       same 145 um of the south edge.
     - trial-i: partition +0.657 ns (+0.464 in trial-h), flat estimate
       +0.377 ns (+0.189), top placed 59.8%, register spread 0.135 ns (0.206);
       ``make compare-abstracts`` passes for the partition.
   * - The partition's SRAM clocks trimmed to their advance at the tree stage
       (7242268, c46d0af): each SRAM over 0.75 ns gets buffers before its own
       clock buffer, sized towards 0.72 ns.
     - With the new pins the tree builder made nine levels where it had made
       seven (``Path depth 9 - 9``, latency 1.42 to 1.54 ns against 1.19 to
       1.32 ns), and the fixed SRAM branch left the SRAMs 0.94 to 0.98 ns ahead
       of their read registers at the tree stage and 0.97 to 1.00 ns at global
       route, over the aim of 0.7 to 0.9 ns. A first aim of 0.75 ns left one
       SRAM at 0.797 ns, which came out at 0.909 ns routed.
     - trial-j: 0.75 to 0.86 ns at global route; routed 0.79 to 0.80 ns (below).
   * - The top's control trees built with a third level of ``sg13g2_buf_16``,
       kept from repair with the two below it (2a80efa).
     - trial-j's ``shift_150`` read -0.014 ns at global route, from
       ``fab_rst_n`` through the test-mode bypass into ``u_ring.fetch_data``:
       between the ring read-side reset's third-level buffer (sized down to
       ``buf_2``) and its second level, repair had strung fourteen buffers of
       ``buf_1`` and ``buf_2``, 1.9 ns of the path's 3.37 ns.
     - trial-k: ``shift_150`` +0.926 ns, ``func_150`` +0.579 ns, flat estimate
       +0.479 ns, 29 hold cells at the top.
   * - The top's area recovery after placement at a setup margin of 0.5 ns on
       freshly estimated wires (2830b33), in place of 0.8 ns.
     - The placement's worst slack is about 0.58 ns, under the old margin, and
       the step took every change back. The 6-thread builds of
       ea881e5 and c46d0af placed 59.7% and 60.0%.
     - 378,484 um2, 59.8% in the floorplan check of the recorded layout.

The partition's configurations are unchanged. The top configurations count each
partition at 21.2 mW (150 MHz) and 19.1 mW (135 MHz), which the sign-off's power
check measured on the new partition layout before the recording (569c8b3); ch-33
and ch-34 measured 21.21 and 19.13 mW. The spare check's metal cases name the new
top netlist's load gate and revision-bit nets (d051c5d).

Trials at global route
----------------------

``make trial`` at five threads in ``build/trial``, in ns, with the flat estimate
over both levels' global-route netlists:

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow
     - Partition ``func_150``
     - Top ``func_150``, ``shift_150``
     - Flat estimate
     - Top placed
   * - trial-h (record 030)
     - 1d56f55
     - +0.464
     - +0.578, +1.014
     - +0.189
     - 60.0%
   * - trial-i
     - pins from the list
     - +0.657
     - +0.546, +0.982
     - +0.377
     - 59.8%
   * - trial-j
     - and the SRAM trim at 0.75 ns
     - +0.628
     - +0.491, -0.014
     - +0.390
     - 59.5%
   * - trial-k
     - and the control trees
     - +0.628
     - +0.579, +0.926
     - +0.479
     - 59.8%
   * - trial-l
     - d051c5d, all four changes
     - +0.628
     - +0.482, +1.092
     - +0.319
     - 59.3%

trial-l meets every aim at global route: +0.35 ns in the partition, +0.30 ns at
the top and in the flat estimate, and ``shift`` met at both levels. Its top has 19
hold cells (5 buffers, 14 delay cells), its partition 0 overflow against the real
tracks with 27 edges over the reduced capacity, and its top 13 such edges.

The partition's register spread in trial-l, midway at the slow corner, is
0.143 ns (1.411 to 1.553 ns), and the gated branches lie within 0.03 ns of the
ungated mean. Among the 20 worst setup paths, 18 run between two registers, and 9
of them launch after their capture, by 0.004 to 0.040 ns midway (17 of 20 by up
to 0.078 ns in trial-h). That aim stays unmet.

The recording run
-----------------

``make signoff RECORD=1`` ran on a clean clone of 90c5c09 beside the lock folder,
from 08:48 to 09:53. It built both levels to GDS at six threads each (08:48 to
08:51), ran the four configurations one at a time, and then the project's 19
steps, all of which passed:

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Time
     - Verdict
   * - ch-33
     - ``dds_channel_150``
     - 08:51 to 08:59
     - SIGNOFF PASS, 29 passed
   * - top-42
     - ``dds_top_150``
     - 08:59 to 09:14
     - SIGNOFF PASS, 30 passed
   * - ch-34
     - ``dds_channel``
     - 09:14 to 09:23
     - SIGNOFF PASS, 29 passed
   * - top-43
     - ``dds_top``
     - 09:23 to 09:38
     - SIGNOFF PASS, 30 passed

The partition's DEF has md5 ``d8350164`` and its GDS ``4a8eef75``, the top's DEF
``bb0010c0`` and its GDS ``eef947e2``. The working checkout's 6-thread build of
the same flow gave the same DEFs.

Figures
-------

Slack in ns, setup at the slow corner and hold at the fast corner, from each
run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz (ch-33, top-42)
     - 135 MHz (ch-34, top-43)
     - Record 030, 150 MHz (ch-29, top-38)
   * - partition setup, worst item
     - +0.479 (``late_count[1]`` output), register setup +0.550
     - +0.753 (the same output), register setup +0.922
     - +0.399
   * - partition hold, recovery
     - +0.075, +0.819
     - +0.075, +1.093
     - +0.089, +0.798
   * - top setup, hold
     - +0.414 (ring fetch into the phase multiplier), +0.056
     - +0.770 (``ahb_hwdata`` into ``hrdata``), +0.056
     - +0.488, +0.066
   * - ``smp_data`` output setup
     - +0.622
     - +1.340
     - +0.625
   * - top ``shift``: setup, recovery
     - +1.747, +1.071
     - +1.747, +1.071
     - +1.548, +0.968
   * - flat timing (own check), setup
     - +0.369 (``smp_clk``), +0.687 (``fab_clk``)
     - +1.087 (``smp_clk``), +0.687 (``fab_clk``)
     - +0.300, +0.550
   * - flat timing, hold
     - +0.059 (``fab_clk``), +0.082 (``smp_clk``)
     - the same
     - +0.071, +0.090
   * - sample-clock skew, slow and fast (own check)
     - 0.430, 0.182
     - the same
     - 0.441, 0.180
   * - power, partition and all (workload at the grade's period)
     - 21.21 mW, 119.2 mW (estimate)
     - 19.13 mW, 108.4 mW (estimate)
     - 21.6, 120.7 mW
   * - IR drop, partition and top
     - 0.065%, 0.177% (estimate)
     - 0.059%, 0.161% (estimate)
     - 0.069%, 0.175%
   * - current density (own check, 150 MHz activity)
     - worst 26% (partition) and 64% (top) of the limit
     - not run separately
     - 29%, 64%
   * - bench dispatch rate, latency
     - 1,000 per 1,000 clocks, 12 clocks
     - 1,000, 12
     - the same
   * - coverage, top and partition
     - 99.81% and 99.89%, 100% and 100%
     - the same
     - the same
   * - mutants, top and partition
     - 27 of 30 and 19 of 20, 29 of 30 and 16 of 20
     - the same draws at 7.407 ns
     - the same

DRC, LVS, antennas and the router's check are clean at both levels. The project's
compliance, TopMetal2 and spare-cell checks pass: spares 1.55% and 1.70% of cell
area, worst reach 135.1 and 139.2 um against 140 um, 26 of 26 and 39 of 39
clusters complete. The routed partition has 18,715 cells (292,699 um2) and the top
21,723 (400,242 um2). The top has 25 hold cells (9 buffers, 16 delay cells) and
the partition 84 (29 buffers, 55 delay cells), where it had 55: the SRAMs' smaller
advance leaves their inputs more hold to make up. The top placed at 59.8%
(378,484 um2 over 633,341 um2) and the partition at 56.8%.

The sign-off's own equivalence rests on 20,000 random cycles for 50 of the
partition's 7,029 compare points (the sine table's step products) and 47 of the
top's 12,125 (the phase multiplier's digit products). The project's proofs of both
routed netlists against their RTL are complete (``equiv-routed-channel``,
``equiv-routed-top``).

Clock tree against its aims
---------------------------

.. list-table::
   :header-rows: 1

   * - Aim
     - This layout
     - Record 030
   * - partition register spread, midway, slow: at most 0.20 ns
     - 0.143 ns at global route (trial-l); routed 0.123 ns in each copy (1.996 to
       2.119 ns in ``u_chan0``, skew check of top-42); met
     - 0.206, 0.220; missed
   * - no launch after its capture among the 20 worst, midway
     - 9 of 18, by at most 0.040 ns (trial-l); missed
     - 17 of 20, by at most 0.078 ns
   * - top registers within 30 ps of the aim
     - 6 ps in the tree stage's measure of the recorded layout (2.127 against
       2.121 ns); 11 ps at global route in trial-l (2.165 against 2.154 ns)
     - 1 ps
   * - fewer than 100 hold cells at the top
     - 19 at global route (trial-l), 25 routed
     - 49, 45
   * - skew at most 0.55 ns, slow
     - 0.430 ns
     - 0.441 ns
   * - partition SRAMs 0.7 to 0.9 ns ahead of their read registers
     - 0.79 to 0.80 ns
     - 0.79 to 0.81 ns
   * - ring read clocks about 0.5 ns ahead of the top's sample registers
     - 0.50 to 0.53 ns
     - 0.39 to 0.49 ns

SRAM advance, slow corner (``make sram-advance`` on the recorded layouts), in ns:

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - Clock
     - Registers
     - Advance
   * - ``u_envelope.u_sram`` A_CLK
     - 0.684
     - 16 read, mean 1.477
     - 0.793
   * - ``u_update_fifo.u_sram_high`` A_CLK, B_CLK
     - 0.709
     - 41 write, 30 read, mean 1.511
     - 0.802, 0.803
   * - ``u_update_fifo.u_sram_low`` A_CLK, B_CLK
     - 0.710
     - 41 write, 32 read, mean 1.510
     - 0.802, 0.800
   * - ``u_ring.u_sram0`` A_CLK (write), B_CLK (read)
     - 0.627, 1.574
     - 41 write, 32 read
     - 0.644, 0.526
   * - ``u_ring.u_sram1`` A_CLK, B_CLK
     - 0.629, 1.574
     - 41 write, 25 read
     - 0.626, 0.527
   * - ``u_ring.u_sram2`` A_CLK, B_CLK
     - 0.611, 1.573
     - 41 write, 32 read
     - 0.640, 0.499

At the fast corner the partition's SRAMs lead by 0.32 to 0.33 ns and the ring's
read ports by 0.21 to 0.22 ns.

Project steps
-------------

All 19 steps passed: the own checks and their bad inputs, the gate-level checks,
the spare-cell checks and their 29 metal cases, the equivalence of both routed
netlists, of the strobe copy with base layer 3 and of base layer 3 with release
2.1, each with its failing cases, the timeline proof and its failing case, the
survivors' proofs, the floorplan check of the top (no longer listed as open) and
its bad layouts, the mask comparison's failing cases and the SRAM advance report.
``make prove-survivors`` proves 29, 32 and 105 of top-42's draw again, and mutant
15 stays listed as unproved.

Pictures
--------

The routed partition and top of ch-33 and top-42 (``make channel-routed-picture
top-routed-picture`` on the working checkout's build of the same flow, whose DEFs
equal the recorded ones). The partition's pins sit in the last 145 um of its south
edge, as in release 1.0:

.. image:: dds_channel_3_0_routed.png
   :width: 600

.. image:: dds_top_3_0_routed.png
   :width: 600

Hand-off
--------

``make handoff`` ran in the same clone from e9d27b4, the commit that holds this
record's runs and the run rows, with ``HANDOFF_RUN_dds_channel=ch-33`` and
``HANDOFF_RUN_dds_top=top-42``, from 09:55 to 09:56. Both manifests name committed
files only, and each level's folder holds its constraints for both grades, one
copy a mode, grade and corner. The comparison of the abstracts with release 1.0's
lists passed for both levels:

.. code-block:: text

   PASS abstract comparison dds_channel: outline, 126 pins and 575 obstruction shapes on 6 layers as listed; 0 differences excused; antenna data differs on 123 pins
   PASS abstract comparison dds_top: outline, 384 pins and 1282 obstruction shapes on 7 layers as listed; 0 differences excused; antenna data differs on 381 pins

``make handoff-readback`` passed at both grades, every timed port within 0.05 ns
of the block's own timing through the views, the two excused resets aside, and
within 0.02 ns through the written-back constraints; ``smp_data`` reads +0.622 ns
of setup at 150 MHz and +1.340 ns at 135 MHz, and +1.080 ns of hold. ``make
test-handoff`` passed on its bad inputs.

Release runs
------------

``signoff run --release`` ran on each configuration in turn in the same clone,
beside the lock folder, after the hand-off, each with its own output folder (runs
ch-35, top-44, ch-36 and top-45):

.. code-block:: text

   dds_channel_150  09:56 to 10:03  SIGNOFF PASS dds_channel_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   dds_top_150      10:03 to 10:13  SIGNOFF PASS dds_top_150: 31 passed; not applicable: frozen, rebuilt, faults
   dds_channel      10:13 to 10:20  SIGNOFF PASS dds_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   dds_top          10:20 to 10:30  SIGNOFF PASS dds_top: 31 passed; not applicable: frozen, rebuilt, faults

Each printed the note that the kit's extra rules were not run, because the
release holds over 10,000 cells. ``signoff/pending`` was empty.

CI
--

``.ci/run`` on a clean clone of e9d27b4 with an empty ``HOME`` passed 18 of 18
steps in 15 min 30 s, while the release runs shared the machine.
