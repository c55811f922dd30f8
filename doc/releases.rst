Trestle-DDS releases
====================

Each release is a commit from which ``make signoff RECORD=1`` and ``make handoff`` rebuild its
layouts and views. A release is rebuilt in a clean clone of its release commit beside the lock
folder, so that ``signoff run --release`` can compare the lock. An old release's lock comparison
is against the lock of its time, not today's.

.. list-table::
   :header-rows: 1
   :widths: 8 10 40 42

   * - Release
     - Commit
     - What it is
     - Rebuilt by
   * - 1.0
     - 4ce1e44
     - first base layer, layouts of ch-14 and top-24
     - a clean clone at 4ce1e44: ``make signoff RECORD=1``, then ``make handoff``
   * - 1.1
     - fe33689
     - ``RING_LOW`` as an ECO on release 1.0's routed top
     - a clean clone at fe33689: ``make signoff RECORD=1`` (both levels and the ECO), then
       ``make handoff`` (the views of both releases)
   * - 2.0
     - 9b19fb0
     - second base layer with spares and revision bits
     - a clean clone at 9b19fb0: ``make signoff RECORD=1``, then ``make handoff``. Rebuilt so
       with ``make top-gds`` on 26 December: DEF md5 639a7b24 and 1780a88e, as recorded
   * - 2.1
     - 17305ee
     - the ring-low event and minor revision 0x01, in metal on release 2.0's routed top
     - a clean clone at 17305ee: ``make signoff RECORD=1`` (release 2.0's levels, then the metal
       change), then ``make handoff`` and ``make handoff-eco``. Rebuilt so with
       ``make top-gds eco-final eco-gds`` on 26 December: top DEF md5 eb74f54e and GDS 66fbdc3e,
       as recorded
   * - 3.0
     - e9d27b4
     - base layer 3 in a 150 MHz and a 135 MHz grade of one die, layouts of ch-33 and top-42
     - a clean clone at e9d27b4: ``make signoff RECORD=1``, then ``make handoff`` (DEF md5
       d8350164 and bb0010c0, GDS 4a8eef75 and eef947e2)
   * - 4.0
     - a14fa01
     - base layer 4, release 3.0's function and die with clock gates on the load-enable banks,
       in both grades, layouts of ch-39 and top-49
     - a clean clone at a14fa01: ``make signoff RECORD=1``, then ``make handoff`` (DEF md5
       f387e8c5 and 270f38aa, GDS 32163961 and a7db0a90)

Release 3.0 was first cut at 91be2e5 (record 030), whose partition abstract had moved pins and
whose top placed at 60.1%. That cut is superseded, and the release's layouts are those of ch-33
and top-42 (record 031). ``signoff run --release`` gave SIGNOFF PASS on all four configurations
(ch-35, top-44, ch-36, top-45) after ``make handoff`` from e9d27b4.

Release 4.0
-----------

Release 4.0 is base layer 4, a power recovery of release 3.0 with the same function, die, pins,
macros and grades. Its source first differed from release 3.0's only in ``ID``, which reads
0x0DD5_0400, and was proved so by ``make equiv-release-3-0``. Clock gates were then placed on
the load-enable banks, by synthesis in the partition and on the top's fabric slave, and in the
RTL through the ``clock_gate`` wrapper on the top's sample-domain banks and fabric mirrors
(*Trestle-DDS plan*, "Clock gating"). The power goals were set from the clock-gating trial
(record 032). Release 4.0 follows release 3.0's order: the record is committed, the hand-off
is built from that commit, and ``signoff run --release`` then runs on all four configurations.
It was recorded by ch-39, top-49, ch-40 and top-50 on a clean clone of 736a6f1 (record 034).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0, 150 MHz (ch-33, top-42)
     - Trial at global route, 150 MHz (trial-p)
     - Release 4.0, 150 MHz
     - Release 4.0, 135 MHz
   * - power, partition and block (estimate at the top)
     - 21.2 and 119.2 mW
     - 17.2 and 90.8 mW
     - 16.1 and 86.9 mW
     - 14.5 and 79.1 mW
   * - partition setup, hold
     - +0.479, +0.075
     - +0.344, +0.102
     - +0.767, +0.076
     - +1.165, +0.076
   * - top ``func`` setup, hold
     - +0.414, +0.056
     - +0.540, +0.097
     - +0.490, +0.072
     - +1.028, +0.072
   * - flat setup (own check)
     - +0.369
     - +0.214 (estimate)
     - +0.441
     - +1.060 (``fab_clk``)
   * - worst clock-gating setup and hold, partition and top
     - not listed
     - setup +1.238 and +1.137, hold +0.301 and +0.287
     - setup +1.230 and +0.900, hold +0.315 and +0.373
     - setup +1.948 and +1.283, the same hold
   * - top's sample registers against the partitions' launch mean
     - 6 ps
     - 99 ps
     - -7 ps, every branch within 20 ps
     - the same layout
   * - hold cells at the top
     - 25
     - 53
     - 161
     - the same layout
   * - sample-clock skew, slow and fast
     - 0.430, 0.182
     - 0.450, 0.223 (estimate)
     - 0.385, 0.193
     - the same layout
   * - gates, partition and top
     - 3 and 2
     - 173 and 57
     - 107 and 43
     - the same layout
   * - clock trunks, partition and top
     - 117 and 171 (trial-q, release 3.0's flow)
     - 327 and 309
     - 234 and 305
     - the same layout
   * - placed utilization, partition and top
     - 56.8% and 59.8%
     - 55.0% and 53.9%
     - 54.7% and 54.0%
     - the same layout

Slack is in ns, setup at the slow corner and hold at the fast one.


Reset repair at the head
------------------------

The head repairs release 4.0's resets of one domain alone: DR-52 in the ring and DR-60 to DR-63
in the handshakes and the envelope table (*Trestle-DDS design review*, record 035). It changes
base layers at both levels, so it is a new layout, built with the 150 MHz constraints. Its
function outside those reset cases, its pins, die, macros, grades and ``ID`` (0x0DD5_0400) are
release 4.0's. ``make signoff RECORD=1`` on a clean clone of d5610ef gave SIGNOFF PASS on all
four configurations, with an empty pending list.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - ``power_mw`` (limit)
     - Release 4.0
     - Setup, hold
   * - ``dds_channel_150``
     - ch-50
     - 16.552 (18.0)
     - 16.112
     - +0.615, +0.085
   * - ``dds_top_150``
     - top-55
     - 89.124 (95.0)
     - 86.908
     - +0.441, +0.056
   * - ``dds_channel``
     - ch-51
     - 14.951 (16.3)
     - 14.517
     - +1.052, +0.085
   * - ``dds_top``
     - top-56
     - 81.250 (86.5)
     - 79.068
     - +0.848, +0.056

No hand-off was built from the head and no ``--release`` run was made. ``ID`` does not tell
the head's layout from release 4.0's, because the reference model that the testbench checks
against expects 0x0DD5_0400.

Release 3.0 against base layer 3
--------------------------------

Base layer 3 (ch-28, top-37) was signed off at 135 MHz with release 2.0's flow. Release 3.0 is
the same function closed for 150 MHz and judged at both grades (records 028 to 031). Slack is
in ns, setup at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base layer 3, 135 MHz (ch-28, top-37)
     - Release 3.0, 135 MHz (ch-34, top-43)
     - Release 3.0, 150 MHz (ch-33, top-42)
   * - partition setup, hold
     - +0.360, +0.090
     - +0.753, +0.075
     - +0.479, +0.075
   * - top ``func`` setup, hold
     - +0.535, +0.068
     - +0.770, +0.056
     - +0.414, +0.056
   * - flat setup (own check)
     - +0.28
     - +0.687
     - +0.369
   * - sample-clock skew, slow and fast
     - 0.495, 0.282
     - 0.430, 0.182
     - 0.430, 0.182
   * - hold cells at the top
     - 184 buffers, 47 delay cells
     - 9 buffers, 16 delay cells
     - the same layout
   * - cells, partition and top
     - 17,570 and 21,818
     - 18,715 and 21,723
     - the same layout
   * - power, partition and all (estimate at the top)
     - 19.0 and 103.0 mW
     - 19.1 and 108.4 mW
     - 21.2 and 119.2 mW

What changed from base layer 3 to release 3.0:

- RTL: the commit strobe is copied beside each phase accumulator, proved equal to base layer
  3's source (``make equiv-base-layer-3``). The amplitude and envelope products are rebalanced
  between their existing stages, which moves register boundaries, so the bench at both periods
  and the mutants judge them. Latency stays 12 clocks.
- The partition's outline is held at release 2.0's and its pins are placed from release 1.0's
  list. Its clock tree is built anew: a placed reset tree, loads kept on their driver's side of
  each SRAM, branch buffers sized to the register mean, and the SRAM branch trimmed to its
  advance.
- The top's sample registers are aimed at the partitions' launch registers, which the
  partition's views hand on, with a finer last step and the aim measured again after every chain
  (R-12). Its reset and scan-enable trees are kept from repair up to their third level, which
  holds the ``shift`` bound from ``fab_rst_n``, and the area given back after placement keeps it
  under its 60% bound.

Aims of the 150 MHz grade
-------------------------

These are the project's own aims for judging the grade, not limits.

.. list-table::
   :header-rows: 1

   * - Aim
     - Value
     - Release 3.0
   * - setup at global route: partition, top, flat estimate
     - +0.35, +0.30, +0.30 ns
     - +0.628, +0.482, +0.319 (trial-l, the recorded flow at five threads)
   * - ``shift`` met at global route at both levels
     - slack >= 0
     - partition +17.44, top +1.092 (trial-l)
   * - setup at sign-off at 150 MHz, both levels and flat
     - +0.05 ns
     - +0.479, +0.414, +0.369 (ch-33, top-42)
   * - partition register spread, midway, slow
     - at most 0.20 ns
     - 0.143 at global route, 0.123 routed in each copy
   * - no launch after its capture among the 20 worst paths, midway
     - none
     - 9 of the 18 between registers, by 0.040 ns at most; missed
   * - top's sample registers against the partitions' launch mean
     - within 30 ps
     - 6 ps in the tree stage's measure
   * - hold cells at the top
     - fewer than 100
     - 25 (9 buffers, 16 delay cells)
   * - sample-clock skew, slow
     - at most 0.55 ns
     - 0.430 ns
   * - SRAM advance, partition and ring reads
     - 0.7 to 0.9 ns, about 0.5 ns
     - 0.79 to 0.80 ns, 0.50 to 0.53 ns

Known weaknesses
----------------

These are listed in the run records.

- The top's starting utilization is 49.6% at the head (49.3% in release 4.0) against the
  requirements' 54% with a band of 4 points: the gates removed the top's load-enable
  multiplexers inside release 2.0's outline, which both layouts keep (records 034 and 035).
- In release 4.0 the planted fault of the routed top's equivalence test (``phase_product``)
  ended without an answer after 359 s, so ``make test-equiv-routed`` failed; on the head's top
  it is found in 32 s (record 035).
- The top has 206 hold cells at the head and 161 in release 4.0, against the aim of 100
  (records 034 and 035); trial-r had 55 with gates of four or five flops (record 033).
- The head's partition draws 0.44 mW more than release 4.0's at 150 MHz. Synthesis gates no
  bank behind the table reset's test-mode multiplexer, so the RTL gates the envelope's banks
  with gates of 16 to 32 flops, and the tree puts 47 more buffers behind them (record 035).
- The head's envelope SRAM probe, which sees a table input change between clock edges, runs
  only in the project's own bench runs; the sign-off's runs see such a fault only through the
  samples. The twelve sign-off bench runs take about 48 s together in Verilator, over the
  sign-off's guide of 40 s.
- The head's equivalence proofs of the placed and routed netlists hold ``test_mode`` at 0 as
  well as ``scan_en``; test mode rests on the scan shift simulation.
- At the head, ``make test-equiv-gating`` fails: the gated-netlist proof of the
  ``dispatch_go_term`` case ends without an answer within its 600 s. The recording also ran
  release 4.0's survivor cases, which fail beside the table reset; the cases of the recorded
  draws came after it (record 035).

- The router counts the scan flop's clock-pin power 21% below the sign-off, which adds a
  state-free table to the state-dependent ones; the power breakdown gives both counts (record
  032).
- At global route the flat estimate of trial-r7 read +0.288 ns against the +0.30 ns aim, on
  the ring fetch into the phase multiplier; the released flow's trial-u read +0.342 ns and its
  partition +0.585 ns against +0.43 ns (record 033).
- The gates add clock trunks, 234 and 305 against release 3.0's 117 and 171, which release 4.0
  keeps as a cost (DR-57, record 034).
- In release 4.0, with ``smp_clk`` stopped through a fabric reset and ``fab_clk`` then
  stopped while ``smp_clk`` rises six times or more, the ring reopens with a false level for
  one fabric cycle (DR-52). The head mends it, and ``ring_reopen`` covers it.
- Release 4.0's resets of one domain alone can set ``IRQ_STATUS`` bits 2 to 4, load mirrors
  with zeros, leave ``lead_busy`` at 1 and write the envelope table at a mixed address
  (DR-60 to DR-63). The head mends them.
- Among the partition's 20 worst setup paths in release 3.0, 9 of the 18 that run between
  registers launch after their capture, by up to 0.040 ns midway (record 031). In release 4.0,
  with the leaves under each gate sized to their partners (DR-56), 4 of 18 do at global route,
  by up to 0.022 ns (record 034). The aim of none is not met; the spread aim of 0.20 ns is.
- The partition's register tree is nine levels deep with release 1.0's pins, against seven
  before, so each SRAM's clock has extra buffers to keep its advance, and the partition has 85
  hold cells in release 4.0, most at the FIFO SRAMs' inputs.
- The top's placed utilization in release 3.0, 59.8%, is 0.2 points under its bound and moves
  with the partition's views and the thread count (record 031). Release 4.0's top places at
  54.0%.
- The failing cases of ``make test-equiv-release-2-1`` and ``make test-equiv-base-layer-3``
  compared the registers that the checker found with themselves until 8940181 and 36c0bfe, so
  release 3.0's recording ran them on a weaker comparison than their text said. Both pass the
  mended comparison.
- Two planted differences inside the partition end the release 3.0 proof without an answer
  after about 530 s, so its failing case stands in the top.
- The sign-off's comparison of the RTL with the netlist rests on 20,000 random cycles for 50 of
  the partition's 7,029 compare points and 46 of the top's 12,125 in release 4.0 (47 in release
  3.0); the project's own proofs of both routed netlists are complete.
- The sign-off's mutant draw reaches no logic of the ring-low event; thirteen hand faults stand
  for it, at both periods. The head's partition draw catches 15 of 20 control mutants
  (16 of 20 in release 4.0), against the bar of 14.
- Top coverage stands at 99.81% of lines and 99.89% of branches, as in release 3.0. Of the
  head partition's control survivors 93, 97, 100, 102 and 107, all but 102 are proved
  equivalent (``make prove-survivors``). 102 (``empty`` stuck at 1) changes ``chan_idle`` for
  two cycles while a word is in the FIFO's read pipeline, and has no test (record 035).
- The top's IR drop and power count each partition's power as a figure, so they are estimates.
- The phase multiplier's first stage is not drawn towards the ring: three placements of it
  failed global route or cost setup.
- The spare check's metal cases name gates and nets of the routed top's netlist, so they are
  renamed with each new top layout. They name the head's top (``_14759_``, ``_08827_`` and
  ``_08427_``).
- ``make equiv-gating``, ``make equiv-release-3-0``, ``make equiv-release-2-1`` and
  ``make equiv-base-layer-3`` need their commits in the clone's history, so CI does not run them.
- The mask comparison judges merged geometry, so a change that leaves a layer's merged area the
  same is not seen.
