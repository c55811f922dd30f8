033 Base layer 4's released flow at global route: gates in the source, trees with gates, gate sizes
=====================================================================================================

Base layer 4 turns the clock-gating trial of record 032 into the released flow. The top's RTL
gates are source (cd81e26), synthesis infers gates on every load-enable bank of four bits or
more in both levels, and the tree and scan stages take the gates in. This record gives the
global-route runs that judged each change before detailed routing started, the failed ones
included, and the comparison of gate sizes that set the flow. All runs are ``make trial`` at
five threads (150 MHz constraints, 6.667 ns) on 27 December, with the partition's views from
its own global route. Slack is in ns, setup at the slow corner and hold at the fast one, on
global-route estimates.

Partition tree (DR-55, DR-56)
-----------------------------

Trial-p (record 032) read +0.344 ns in the partition, and the flat estimate +0.214 ns. Its
worst path was the envelope product, launched from a ``sg13g2_buf_2`` leaf behind the envelope's
gate and captured from a ``sg13g2_buf_8`` leaf behind the same gate. Two changes went in together
(e552b2e, 4a81a99):

- The partition's repairs at the tree and global-route stages aim at +0.45 ns instead of
  +0.05 ns, since the flat check reads the partition's paths 0.11 to 0.13 ns lower (DR-55).
  Trial-p's partition had met its old margin everywhere, so the repairs had done nothing on it.
- Each leaf behind a gate that clocks a register of the 40 worst setup paths takes the drive of
  the strongest leaf at the other ends of its paths, counting the free leaves only where there
  are any. A launch leaf of those paths also takes the drive of its capture leaves, because a
  free ``buf_2`` leaf launched the FIFO's read register 0.02 to 0.04 ns after its captures in
  trial-r1 (DR-56).

.. list-table::
   :header-rows: 1

   * - Run
     - Partition ``func``
     - Spread (slow, midway)
     - Launch after capture among the 20 worst
     - Leaves resized
   * - trial-p (record 032)
     - +0.344
     - 0.170
     - 15 of 20, up to +0.058
     - none
   * - trial-r1, margin and gated leaves
     - +0.722
     - 0.165
     - 2 of 10, up to +0.035
     - 2 of 13 gated leaves
   * - trial-s, launch leaves too
     - +0.676
     - 0.133
     - 6 of 20, up to +0.050
     - 7 of 18 gated, 1 of 11 launch
   * - trial-u, whole-bank gates (the released setting)
     - +0.585
     - 0.146
     - 4 of 18, up to +0.022
     - 2 of 9 gated leaves

The partition's own aim of +0.43 ns at global route and the spread aim of 0.20 ns are met. The
aim of no launch later than its capture among the 20 worst is not: the worst paths move with each
repair, and the leaves are sized before the repairs.

Top tree (DR-54)
----------------

In trial-p the free sample branch was balanced on the mean of every sample register, gated ones
included, so the free registers came 99 ps after the aim while the mean met it. The free branch
is now measured on its own registers (4ba8007). After the repairs every sample branch, free and
gated, is measured again against the partitions' launch figure and brought back by whole
buffers, in up to four passes, each from a fresh global route of the level. Hold is repaired once
at the end of the passes, the branches are measured again, and each is trimmed by sizes alone in
a last step of at most 40 ps. The stage fails where a branch ends more than 30 ps off, and
``cts/branches.rpt`` lists every branch.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Worst sample branch at the end of the tree stage
     - Result
   * - trial-r1
     - one balance after the repairs, then hold repair
     - -0.037 ns (``g_entry[3]``)
     - the stage failed, as it must
   * - trial-r2
     - shortening of a chain added
     - none
     - crashed: a trunk net kept its ``dont_touch`` (ODB-0372), mended
   * - trial-r3, trial-r4
     - one extra buffer or one fewer where sizes leave 20 ps
     - +0.019 ns, +0.016 ns
     - passed
   * - trial-u1
     - the same with whole-bank gates
     - +0.053 ns after the last trim, capped at 40 ps
     - failed
   * - trial-r5
     - every measure on a fresh global route
     - +0.057 ns after the first pass
     - stopped: fresh routes of the whole level moved the aim by up to 17 ps between measures
   * - trial-r6, trial-u3
     - passes from a fresh route, incremental routes inside a pass
     - -0.016 ns; -0.054 ns with whole-bank gates
     - passed; failed with whole-bank gates
   * - trial-r7, trial-u
     - each chain buffer legalized before it is measured
     - -0.016 ns; -0.018 ns
     - passed
   * - trial-r8, trial-v
     - hold repaired once after the passes
     - -0.016 ns; +0.020 ns
     - passed

Scan chains
-----------

Every gated bank is a run of its own after the free flops at both levels (1dbb681). At the top
the banks in the order of the places of their gates took 52 hold cells into the timeline at
global route (trial-r3), and in the netlist's order 10 (trial-r4), so the top keeps the
netlist's order (0e96bb3). The partition keeps the order of place.

Gate sizes (DR-59)
------------------

Left to cost and drive, synthesis gave gates of four or five flops. With ``-max_bits 256``
(``make trial-bank-gates``) each gate takes its bank up to the kit's fanout of eight: 104
inferred gates in the partition, mostly of seven or eight flops, against 170, and 21 at the top
against 35. Both trials ran the same flow (trial-r7 and trial-u), and the power is the sign-off's
count at global route on the workload at 6.667 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Gates of four or five flops (trial-r7)
     - Whole-bank gates (trial-u)
   * - partition: gates, clock tree buffers
     - 173, 804
     - 107, 602
   * - partition: buffers behind a gate
     - 2 or 3 behind 162 of 170
     - 1 behind 60, 2 behind 35
   * - gate delay, mean and worst (slow)
     - 0.187 and 0.291 ns
     - 0.215 and 0.259 ns
   * - gate output edge, mean and worst (slow)
     - 0.091 and 0.198 ns
     - 0.111 and 0.158 ns
   * - partition trunks (gate input and output nets)
     - 173 and 173
     - 107 and 107
   * - partition power
     - 17.350 mW
     - 16.242 mW
   * - of which clock tree buffers and gates
     - 5.816 and 0.415 mW
     - 4.812 and 0.260 mW
   * - top's own power
     - 21.646 mW
     - 21.755 mW
   * - block power (router's count)
     - 91.04 mW (76.72)
     - 86.72 mW (71.97)
   * - partition ``func``, hold cells
     - +0.673, 74
     - +0.585, 84
   * - top ``func``, flat ``smp_clk``
     - +0.482, +0.288
     - +0.575, +0.342
   * - top hold cells
     - 55
     - 122 (trial-u), 133 (trial-v)

Whole-bank gates draw 1.1 mW less a partition and 4.3 mW less in the block, with fewer trunks and
a sharper gate edge, and their partition still clears its aim. The flow keeps them (112f0ce). The
top's hold cells do not follow the gate size: both trials gate the top's sample banks alike, and
they rose with the number of chain changes in the top's passes (175 in trial-v against 1 in
trial-r8).

What was not met at global route
--------------------------------

- The flat estimate read +0.288 ns in trial-r7, 12 ps under the +0.30 ns aim, on the ring fetch
  into the phase multiplier's first stage (``u_ring.fetch_data[11]`` to
  ``u_timeline.u_phase_mult.p11[15]``); trial-r4 read +0.415 ns on the same flow before the
  top's tree changes. With whole-bank gates it read +0.342 ns.
- The top's hold cells (122 and 133) are over the aim of 100 with whole-bank gates.
- No trial routed in detail. The released build's detailed route, and the changes it called
  for, are in record 034.
