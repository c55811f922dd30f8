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

Release 3.0 was first cut at 91be2e5 (record 030), whose partition abstract had moved pins and
whose top placed at 60.1%. That cut is superseded, and the release's layouts are those of ch-33
and top-42 (record 031). ``signoff run --release`` gave SIGNOFF PASS on all four configurations
(ch-35, top-44, ch-36, top-45) after ``make handoff`` from e9d27b4.

Base layer 4 is a power recovery of release 3.0 with the same function, die, pins and grades.
Its source differs from release 3.0's only in ``ID``, which reads 0x0DD5_0400, and is proved so
by ``make equiv-release-3-0``. It is neither released nor signed off.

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
