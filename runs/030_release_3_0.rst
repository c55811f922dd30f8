030 Release 3.0: one layout signed off at 150 and 135 MHz
=========================================================

Release 3.0 is base layer 3 closed for a 150 MHz sample clock, with the same GDS
of each level judged at 135 MHz as the second grade. Records 028 and 029 give the
work at global route and on the clock tree. This record gives the recording run
and its verdicts.

The run
-------

``make signoff RECORD=1`` ran on a clean clone of 1d56f55 beside the lock folder,
from 06:00 to 07:08. It built both levels to GDS with the 150 MHz constraints
(06:00 to 06:04), then ran the four configurations one at a time on those
layouts, and then the project's steps:

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Time
     - Verdict
   * - ch-29
     - ``dds_channel_150``
     - 06:04 to 06:13
     - SIGNOFF PASS, 29 passed
   * - top-38
     - ``dds_top_150``
     - 06:13 to 06:30
     - SIGNOFF PASS, 30 passed
   * - ch-30
     - ``dds_channel``
     - 06:30 to 06:39
     - SIGNOFF PASS, 29 passed
   * - top-39
     - ``dds_top``
     - 06:39 to 06:56
     - SIGNOFF PASS, 30 passed

The partition's DEF has md5 ``c3a393bf`` and its GDS ``33a38689``, the top's DEF
``533e8b93`` and its GDS ``2b5c7ea5``. A build of the same commit outside the
clone (snap2) gave the same DEFs.

Of the project's 17 steps, 15 passed and two failed:

- ``test-check-spares`` failed on its own test input: the metal cases' patch list
  named gates and nets of base layer 3's synthesized top (``_22427_/B1``,
  ``_01644_``), which the new netlist no longer has. The list now names release
  3.0's (beb059e), and the step passed on the same layouts at 07:09, with the
  good copy passing and every case failing as expected (11, 16 and 29 cases).
- ``check-floorplan-top-listed`` failed on the top's placed utilization, 60.1%
  (380,801 um2 over 633,341 um2) against the plan's 60.0%. The same commit's
  trial on three threads placed 379,839 um2, 59.97%, and the double-strength
  ring read registers add 180 um2 of it. No placement with less area was tried
  before the release, and the miss stands in ``signoff/pending``; the step now
  reports it as open.

The survivors' proofs and the SRAM advance report joined ``make signoff`` after
the run started, and ran on the same layouts from 07:09 to 07:12 (below).

Figures
-------

Slack in ns, setup at the slow corner and hold at the fast corner, from each
run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz (ch-29, top-38)
     - 135 MHz (ch-30, top-39)
   * - partition setup, hold
     - +0.399 (FIFO read into ``buffer_count``), +0.089
     - +1.073 (recovery from ``rst_n``), +0.089
   * - partition recovery
     - +0.798
     - +1.073
   * - top setup, hold
     - +0.488 (ring fetch into the phase multiplier), +0.066
     - +0.500 (``ahb_hwdata`` into ``hrdata``), +0.066
   * - ``smp_data`` output setup
     - +0.625
     - +1.343
   * - top ``shift``: setup, recovery
     - +1.548, +0.968
     - +1.548, +0.968
   * - flat timing (own check), setup
     - +0.300 (``smp_clk``), +0.550 (``fab_clk``)
     - +1.018 (``smp_clk``), +0.550 (``fab_clk``)
   * - flat timing, hold
     - +0.071 (``fab_clk``), +0.090 (``smp_clk``)
     - the same
   * - sample-clock skew, slow and fast (own check)
     - 0.441, 0.180
     - 0.441, 0.180
   * - power, partition and all (workload at the grade's period)
     - 21.6 mW, 120.7 mW (estimate)
     - 19.5 mW, 109.9 mW (estimate)
   * - IR drop, partition and top
     - 0.069%, 0.175% (estimate)
     - 0.062%, 0.172% (estimate)
   * - current density (own check, 150 MHz activity)
     - worst 29% (partition) and 64% (top) of the limit
     - not run separately
   * - bench dispatch rate, latency
     - 1,000 per 1,000 clocks, 12 clocks
     - 1,000, 12
   * - coverage, top and partition
     - 99.81% and 99.89%, 100% and 100%
     - the same
   * - mutants, top and partition
     - 27 of 30 and 19 of 20, 29 of 30 and 16 of 20
     - the same draws at 7.407 ns

DRC, LVS, antennas and the router's check are clean at both levels, and the
project's compliance, TopMetal2 and spare-cell checks pass (spares 1.55% and
1.69% of cell area, worst reach 137.8 and 137.3 um, 26 of 26 and 39 of 39
clusters complete). The routed partition has 18,689 cells and the top 21,947,
with 45 hold cells (28 buffers, 17 delay cells) at the top and 55 in the
partition. The gate-level runs of top-38 printed ``identity: ID reads
0x0dd50300`` 56 times, from three random starts and from all ones.

The top configuration at 150 MHz counts each partition at 21.5 mW and the one at
135 MHz at 19.4 mW, measured on the layout before the last fix of the tree; ch-29
and ch-30 measured 21.6 and 19.5 mW on the signed-off layout.

The sign-off's own equivalence of the partition rests on 20,000 random cycles
for 50 of its 7,029 compare points, in the sine table's step products, and that
of the top for 45 of 12,125, in the phase multiplier's digit products, as in
earlier releases. The project's proofs of both routed netlists against their RTL
are complete: 765 of 765 and 1,415 of 1,415 compare points.

RTL changes and their checks
----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Path that called for it
     - How it was checked
   * - copy of the commit strobe beside each phase accumulator (7971952)
     - ``u_update_apply.commit[1]`` to ``accumulator[31]``, 36 cells, +0.154 ns
       at global route (record 027)
     - proved equal to base layer 3's source (``make equiv-base-layer-3``, 767
       of 767 compare points), the proof seen to fail on two planted faults; the
       timeline proof, and every bench run at both periods, the restart,
       spacing, reset and workload runs among them; dispatch rate 1,000
   * - amplitude product, E8, rebalanced between its two stages (c6945b8)
     - ``amplitude_final`` to ``u_amp_mult.partial_low``, +0.189 ns at global
       route after the copy
     - register boundaries move: the bench at both periods (28 of 28), mutants
       of the top's draw (six in changed code, all caught), and an exhaustive
       comparison of old and new stages in simulation over every input (2^31)
   * - envelope product, E5, rebalanced the same way (c6945b8)
     - ``u_envelope.envelope`` to ``u_tone.envelope_high``, +0.165 ns at global
       route after the copy
     - as above, over every input (2^30)

E3 read +0.379 ns at global route after the copy, over the aim, and was left.
The exhaustive comparison of the products was run by hand in Verilator during
the work and is not a make target.

Survivors and the SRAM advance
------------------------------

In top-38's draw the survivors are 15, 29, 32 and 105 (32 is base layer 3's 31,
``time_zero`` with no reset). ``make prove-survivors`` on the same checkout proves
29, 32 and 105 unable to change an output (23 to 79 s each), and fails the two
cases that do.
No proof of mutant 15, the read pointer's first synchronizer stage with no reset,
closed within 1,200 s, and it stays listed as unproved. ``make sram-advance``
gives the table of record 029.

Hand-off
--------

``make handoff`` ran in the same clone from 91be2e5, the commit that holds this
record and the run rows, with ``HANDOFF_RUN_dds_channel=ch-29`` and
``HANDOFF_RUN_dds_top=top-38``, from 07:13 to 07:15. Both manifests name committed
files only. Each level's folder holds its constraints for both grades, one copy
a mode, grade and corner (``dds_top.func_150_slow.sdc``, ``dds_top.func_slow.sdc``
and so on), and each copy read without a warning in a session that cannot see
the sign-off's helper.

The comparison of the abstracts with release 1.0's lists passed for the top
(384 pins and 1,282 obstruction shapes as listed, antenna data differing on 381
pins) and failed for the partition, where 118 of its 124 pins moved. The
partition's floorplan places its pins with ``place_pins`` within 145 um of the
south-east corner, and with the new netlist it chose another order and other
places in the same span (``rst_n`` at x = 900.86 um on Metal2, where release 1.0
had 906.62 um on Metal4). The top was built on the new abstract, so the levels
agree, and no chip sees the partition's pins, but release 2.0's partition pins
do not stay. Placing the pins from the list is the fix. It would have meant a
new layout of both levels and a new recording, which did not fit before the
release, so the comparison stays open in ``signoff/pending``.

``make handoff-readback`` timed a chip around the top through its abstract and
views at each grade, and passed at both: every timed port within 0.05 ns of the
block's own timing, the two excused resets aside, and within 0.02 ns through the
written-back constraints. ``make test-handoff`` passed on its seven bad inputs.

.. code-block:: text

   150 MHz grade:
   PASS read-back: every timed port of the block is timed through its views, none more than 0.05 ns better but the excused
   PASS read-back: every timed port of the block is timed through the written-back constraints, none more than 0.02 ns off
   135 MHz grade:
   PASS read-back: every timed port of the block is timed through its views, none more than 0.05 ns better but the excused
   PASS read-back: every timed port of the block is timed through the written-back constraints, none more than 0.02 ns off

Release runs
------------

``signoff run --release`` ran on each configuration in turn in the same clone,
beside the lock folder, after the hand-off, with its own output folder (runs ch-31,
top-40, ch-32 and top-41):

.. code-block:: text

   dds_channel_150  07:16 to 07:24  SIGNOFF PASS dds_channel_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   dds_top_150      07:24 to 07:35  SIGNOFF PASS dds_top_150: 31 passed; not applicable: frozen, rebuilt, faults
   dds_channel      07:35 to 07:42  SIGNOFF PASS dds_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   dds_top          07:42 to 07:52  SIGNOFF PASS dds_top: 31 passed; not applicable: frozen, rebuilt, faults

Each printed the note that the kit's extra rules were not run, because the
release holds over 10,000 cells. The clone's ``signoff/pending`` held the row of
the top's placed utilization, a key of the project's own, and the runs passed
with it. The row of the partition's abstract was added after 91be2e5.
