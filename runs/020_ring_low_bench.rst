020 Testbench of release 1.1: the run ring_low
==============================================

Release 1.1 adds the ring-low threshold register ``RING_LOW`` at 0x18. The released
testbench stays as it is, and its change is ``eco/tb.patch``, which ``make eco-src``
applies with the RTL patch to the copy in ``build/eco/src``. The bench was written
from the interface specification (register map, "Ring low" and the subsection on
``RING_LOW``), before the patched RTL was read.

Changes to the existing runs
----------------------------

- ``ID`` reads 0x0DD5_0101 in ``check_identity`` and after each reset alone.
- 0x18 leaves the unmapped addresses of ``ahb``, and 0x4C takes its place.
- ``check_ring_level`` compares ring low with the threshold that the bench last
  wrote, which is 64 in every run but ``ring_low``.
- Each run is a process of its own, seeded from ``+seed`` as the main process
  was. A list of runs separated by commas (``+test=ahb,ring_low``) runs them one
  after another, each from its own start.

On the patched copy every run of release 1.0 passes in the simulator and in
Verilator. The release's bench fails there in ``workload``, ``ahb``, ``fab_reset``,
``smp_reset`` and ``reset_mix`` on the ID, and in ``ahb`` on 0x18 answering OKAY.

The run ring_low
----------------

The run drives back-to-back AHB queues and checks each one cycle by cycle after it
ends. From the threshold writes the bench knows the threshold after every edge, and
from the reads and pushes it knows the level that the flag compares at the end of
every cycle. Each ``STATUS`` read must show ring low as ring open and that level
below that threshold, each ``IRQ_STATUS`` read the same in bit 5, and ``ahb_irq``
in every cycle the flag of the cycle before, with ``IRQ_ENABLE[5]`` set. Each
``RING_LOW`` read must return the threshold after the edge that ends its address
phase. Without pops the level is the bench's own count, a push counting from its
wait state. With pops it is taken from the ``STATUS`` reads.

- Reset value 64. Writes of 0xFFFF_FE05, 0xFFFF_FFFF and 0xAAAA_AC00 read back
  5, 511 and 0, each read right behind its write.
- Thresholds 0, 1, 64, 256 and 511, each walked across by pushes and back to 0 by
  pops. The pops are stage words 13 sample clocks apart, so the sample side
  dispatches one at a time. Near the threshold the flag is read in every cycle.
  The 256 walk ends with a refused push at a full ring and writes 257, 300, 511,
  0xFFFF_FF00, 255 and 256 there.
- A threshold write right before and right behind a push that crosses it, and
  writes that follow the level while 60 entries pop, so that pops cross a threshold
  in a write's data phase.
- ``smp_rst_n`` alone with threshold 300: ``RING_LOW`` reads 300 during and after
  it. A write of 20 while the ring is closed, then ``STATUS`` read through the
  opening.
- ``fab_rst_n`` alone with ``smp_rst_n`` high: ``RING_LOW`` reads 64 in the first
  cycle after it. A write of 300 while the ring is closed, then the opening.
- ``fab_rst_n`` with ``smp_clk`` stopped: a write of 10 is kept while the ring stays
  closed and ring low reads 0, and the flag rises as the ring opens once
  ``smp_clk`` runs.

.. code-block:: text

   ring low: 1083 flag reads against one level, 0 against two, 1392 ahb_irq cycles
   ring low: 17 pops and 16 pushes across a threshold beside a RING_LOW write
   checked 68792 samples over 17215 sample clocks
   BENCH PASS

In the sign-off's Verilator run behind ``ahb`` the counts are the same but for 16
pops. ``make eco-bench`` runs the twelve runs of release 1.0 and ``ring_low`` on the
patched copy in the simulator (13 s), and ``make test-eco-bench`` runs ``ring_low``
on release 1.0's RTL, where it must fail with these lines (1 s):

.. code-block:: text

   FAIL [280000] ID: read 232063232, expected 232063233
   FAIL [380000] read of 0x18 got ERROR
   FAIL [910000] level 0: write of RING_LOW got ERROR
   TEST PASS ring_low fails on release 1.0's RTL (BENCH FAIL 278 failures)

With the patched RTL in place of release 1.0's, the target fails with ``TEST FAIL
ring_low ends without BENCH FAIL``. On release 1.0 the threshold stays at 64, and
with it every flag, ``ahb_irq`` and level check of the run passes. Only the accesses
to 0x18 and the ID fail (278 failures, of which the bench prints 40).

What failed on the way
----------------------

The sign-off takes at most twelve bench runs, and release 1.0 has twelve. With
``+test=ring_low`` added, the design check failed:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/runs: 13 runs (at most 12)

``scripts/eco_design.py`` now reads the new runs from ``eco/bench_runs`` and puts
them behind ``ahb`` in one entry, ``+test=ahb,ring_low``.

The first checker took the level in a ``STATUS`` read to be the one of its own
cycle, so the flag in the same read would lag it by a cycle. The first pop from a
full ring failed:

.. code-block:: text

   FAIL [43700000] threshold 256, pops: ring low 1 in cycle 21, expected 0 (level 256, threshold 256, open 1)

The trace showed level 255 and ring low in the same read. A read shows the level,
``ring_open`` and ring low that the flag was loaded from at the edge before its
address phase. The specification says which threshold a read sees but not which
cycle's level, so we took the design's alignment. Release 1.0 shows the same at 64,
where the run passes all its flag checks. The interface specification could state
this in the ``RING_LOW`` subsection.

The first build of the bench in the sign-off made 24.3 MB of C++, against 14.6 MB
for release 1.0's bench with the same options, and the bench check took 1,156 s.
Verilator builds the whole run selection into one coroutine, 181,000 lines of C++
for release 1.0's bench, and still 223,000 once the ring-low queues and walks ran
in service processes. With each run in a process of its own, the C++ is 16.9 MB
in 56 files, the largest function has 8,400 lines, and the bench check takes 67 s.
The processes first drew other random numbers than the main process had, and
``restart``, ``reset_mix`` and ``ahb`` checked other counts. Seeding each process as
the main process was brought every run back to release 1.0's counts but
``restart`` (18,895 sample clocks in the simulator, 18,894 before) and ``ahb``
(5,096, 5,092 before). In Verilator ``restart`` stays at 18,882.

Sign-off of the patched copy
----------------------------

After ``make eco-src``, on four cores:

.. code-block:: text

   make eco-signoff-function (68 s)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 67 s
   make eco-signoff-coverage (91 s)
   PASS  coverage     3 of 3 items passed, 90 s
   make eco-signoff-mutants (453 s)
   PASS  mutants      2 of 2 items passed, 452 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (top-24)
     - Release 1.1, patched copy
   * - Lines
     - 99.8%
     - 99.80% (1,503 of 1,506, not ``timeline.sv`` 344 to 346)
   * - Branches
     - 99.9%
     - 99.89% (909 of 910)
   * - Mutants, all
     - 27 of 30
     - 27 of 30
   * - Mutants, control
     - 19 of 20
     - 19 of 20
   * - Survivors
     - 15, 29, 31, 105
     - 15, 29, 31, 105

The survivors are those of release 1.0, with the reasons in record 018. 29, 31
and 105 are equivalent (two envelope clock-gate enables, ``time_zero`` without
reset). 15, the read-pointer synchronizer without reset, differs only while the
ring is closed, where ``STATUS`` reads 0.

The draw holds no mutant of the new logic, and neither did a second draw
(``--seed 2``, 26 of 30 and 19 of 20). Its survivors lie in release 1.0's logic
(``snapshot_handshake.sv`` 105, ``ahb_slave.sv`` 223 ``bad_count`` bit 13,
``envelope.sv`` 72 and 139, ``timeline.sv`` 136) and were not analysed. We
therefore made 21 mutants of the new logic by hand, in copies of the patched slave
under ``build/tb_eco/hand``, most of them of the kinds that the sign-off draws.
``ring_low`` caught all 21.

.. list-table::
   :header-rows: 1

   * - Mutant
     - First failure
   * - reset value 0, 65 or 320, or no reset
     - ``RING_LOW after reset``
   * - threshold reset by either reset
     - ``after smp_rst_n: RING_LOW read``
   * - write enable on every register, or stuck at 0
     - ``threshold 0, pushes: ahb_irq``, ``level 0: RING_LOW read``
   * - write data bit 0 or 8 stuck at 0, bit 5 stuck at 1
     - ``level 0: RING_LOW read``
   * - compare with the threshold before the write's edge
     - ``level 0: ring low 1 in cycle 7, expected 0``
   * - compare at or below, bit 8 stuck at 0 or 1, bit 0 stuck at 1
     - ``level 0: ring low``
   * - compare without the push in its wait state
     - ``threshold 0, pushes: ring low``
   * - ``ring_open`` stuck at 1 in ring low
     - ``after smp_rst_n: ring low 1 in cycle 4, expected 0``
   * - read of the register before the write, bit 9 stuck at 1, bit 3 stuck at 0
     - ``RING_LOW read``
   * - 0x18 unmapped
     - ``read of 0x18 got ERROR``

Not run
-------

- Gate-level runs of the ECO's netlists, and the bench's internal probes in the
  sign-off (the probes run in ``make eco-bench``).
- ``ring_low`` alone in Verilator. The sign-off runs it behind ``ahb``.
- CI does not call the new targets yet.
