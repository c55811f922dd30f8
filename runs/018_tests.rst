018 Commit spacing with a short LEAD, and the top's mutant survivors
====================================================================

The commit spacing rule had been checked at the partition and at the top with
``LEAD`` at its reset value of 1024, where every word leaves the ring long before
the earlier commit's time. The rule assumes that every word between two commits
leaves at least 5 cycles ahead of the earlier one. With ``LEAD`` at 16 a word
leaves at most 16 cycles ahead of its own time, and a stage carries the time of
the later commit, so only a short run of words fits in front of the earlier
commit. The new bench run ``lead_spacing`` sets ``LEAD`` to 16 and works through
that margin on all four channels (e9914b7).

Short LEAD case
---------------

Each case puts commit A at T1, then table writes stamped T1, then an ``ENV``
stage or an ``AMP`` stage stamped T2, then commit B at T2. An earlier commit
starts an envelope that either moves at 0x8000 through B or stands at its end
from A on. B is placed exactly at the rule's spacing and one cycle closer. The
bench works out the cycle at which each word leaves (in ring order, one a clock,
once its time is at most ``now + LEAD``). Where every word between leaves 5 cycles
ahead of A, B at the spacing must apply on its exact cycle with no late count.
Elsewhere B may apply at T2 or later, and the bench then requires a late count
exactly when the model settles on a cycle after T2. A one-off run with a probe on
the dispatch register found all 432 words from an A to its B sent on the cycle
that the bench had worked out.

.. list-table::
   :header-rows: 1

   * - B behind
     - Envelope
     - Spacing
     - At the spacing
     - One cycle closer
   * - 4 writes and an ``AMP`` stage, plain B
     - moving
     - 10
     - on time, 4 channels
     - on time on 4 of 4
   * - 9 writes, B starts the envelope
     - moving
     - 21
     - on time, 4 channels
     - on time on 4 of 4
   * - 8 writes and an ``AMP`` stage, plain B
     - standing
     - 10
     - on time, 4 channels
     - late on 4 of 4
   * - 9 writes, B starts the envelope
     - standing
     - 12
     - on time, 4 channels
     - late on 4 of 4
   * - ``ENV`` and ``AMP`` stages, plain B
     - standing
     - 10
     - on time, 4 channels
     - on time on 4 of 4
   * - ``ENV`` stage, B starts it
     - standing
     - 11
     - on time, 4 channels
     - on time on 4 of 4
   * - ``ENV`` and ``AMP`` stages, plain B
     - moving
     - 13
     - ``ENV`` leaves 3 cycles ahead of A, on time on 4 of 4
     - on time on 4 of 4
   * - ``ENV`` stage, B starts it
     - moving
     - 14
     - ``ENV`` leaves 2 cycles ahead of A, late on 4 of 4
     - on time on 4 of 4

A moving envelope leaves no room for an ``ENV`` stage at this ``LEAD``, because
the stage cannot leave 5 cycles ahead of A once B is 12 or more cycles later. There
a starting B at the spacing applied one cycle late on every channel, which is the
outcome the specification gives for words dispatched too close. One cycle closer
it applied on time. The stage then leaves the head a cycle earlier, and we take
the difference to be the engine's read phase during the pre-read, which we did not
trace. The rule is tight for table writes on a standing envelope, and loose by at
least a cycle behind 4 or 9 writes on a moving one.

.. code-block:: text

   lead_spacing: 24 commits at the spacing held to their time, 40 open, of which 12 applied late
   checked 103596 samples over 25907 sample clocks
   BENCH PASS

Failing copy
------------

The run reads ``+spacing_write=N`` as the cycles that a table write on a moving
envelope counts. With 1, the starting B behind 9 writes comes at T1 + 12 instead
of T1 + 21, applies late and shows the old envelope where the bench expects the
restart. ``make test-bench-spacing`` runs that copy in the simulator and passes
only when the run fails with both lines below. It also fails when the bench
passes, which we saw once with ``+spacing_write=2``. CI runs it after the bench.

.. code-block:: text

   FAIL [41733000] channel 0: sample of cycle 5621 is -21520, model -13755 (1 readings, last commit op7@5611 at 5621)
   FAIL [46420000] short LEAD, starting commit behind 9 table writes, envelope moving, at the spacing: LATE0 late at the head: read 2, expected 1 to 1
   TEST PASS lead_spacing fails when a table write counts one clock (BENCH FAIL 72 failures)

The plain B behind 4 writes passes in that copy (T1 + 6 instead of T1 + 10),
because the four writes fit in the write queue and a plain commit does not wait
for it to drain.

Mutant survivors
----------------

Four mutants of the top's draw survived the bench after bb99a53. We read each
against the RTL and asked whether any sequence at the ports tells it from the
design.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
   * - 15
     - ``u_ring.u_rd_gray_sync.meta`` loses its reset and samples the sample
       side's read pointer during the fabric flush
     - not exposed by any test the specification supports. The first flop only
       differs from the design when the read pointer is not zero at the end of the
       fabric flush, which needs ``smp_clk`` to stand through a fabric reset. With
       the clock running, the sample-side flush clears the pointer two ``smp_clk``
       edges after ``fab_rst_n`` falls, long before the fabric flush ends. The
       mutant then shows the old pointer in STATUS one fabric cycle before the
       design does, and the design shows it from the next cycle (see below)
   * - 31
     - ``u_timeline.time_zero`` loses its reset
     - equivalent. In reset the flop loads ``fire``, which is 0 because its sources
       are in reset, so it differs from the design only until the first ``smp_clk``
       edge of a reset. Only in test mode can a reset end before that edge. A 1 held
       then reaches a channel's pin register on the first edge after the release and
       loads local time with 2 on the second, which is the value the counter reaches
       anyway. Nothing else reads ``time_zero``
   * - 29
     - ``look_end[20]`` stuck at 1 in ``moving`` of ``u_chan1.u_envelope``
     - equivalent. The look-ahead position never passes ``look_end``, so the mutant's
       ``moving`` is 1 wherever the design's is, and more. ``moving`` feeds only the
       clock gate's enable and its 8-cycle flush
   * - 105
     - ``moving`` stuck at 1 in the enable of ``u_chan0.u_envelope``'s clock gate
     - equivalent. The gate stays open on every cycle

29 and 105 only open the envelope's clock gate on cycles where the design keeps it
closed. The design closes it only after ``start`` and ``moving`` have both been low
for 8 edges. With ``start`` low the gated registers read only each other, and the
ones from outside (``tag_engine_c``, ``read_data``) only under ``delay_cross_2``.
Once the look-ahead position equals its end, the cross flags are clear after 3
edges, the fractions are 0 after 3, and the pair, products and envelope stop
changing after 6. Every further edge therefore loads each gated register with its
own value.

Mutant 15 was run on a copy of the RTL with a bench case that stops ``smp_clk``,
pulses ``fab_rst_n`` after 37 dispatched events and reads STATUS back to back
(``build/tests_mutants/m15``, not committed). The design shows level 0 for nine
reads and then the stale read pointer, and the mutant shows it one read earlier:

.. code-block:: text

   design:  read 8 ends 3500 ns: level 0 full 0 open 0
   design:  read 9 ends 3510 ns: level 475 full 1 open 0
   mutant:  read 8 ends 3500 ns: level 475 full 1 open 0

So the design itself reads 475 entries and ``ring full`` with an empty, closed
ring while ``smp_clk`` stands after a fabric reset, until the sample clock runs
and its flush clears the pointer. The interface specification says that either
reset empties the ring (Clocks and resets) and gives the level as 0 to 256
(Register map), and does not say what STATUS shows while ``smp_clk`` stands. A
test for level 0 there fails the design, and a test for the cycle at which the
stale level appears tests the implementation, so no test was added. The mutant
can be killed once the specification decides that window, for example by showing
the level as 0 while the ring is closed, as ``ring low`` already is.

Ring level while the ring is closed
-----------------------------------

The interface specification now gives the window left open above: while the ring
is closed, the ring level, ``ring full`` and ``ring low`` read 0, also when a fabric
reset came while ``smp_clk`` stood (08a8251). The case in ``reset_cross`` that
pulses ``fab_rst_n`` with ``smp_clk`` stopped checked only ``ring_open``, and the
read pointer it left on the sample side was whatever the run had fetched since
its last reset. It now dispatches 41 events on channel 3 first, so that the read
pointer stands at 73 with the 32 events of the previous program. With ``smp_clk``
stopped and ``fab_rst_n`` pulsed, it reads STATUS 16 times back to back from the
release on and 5 more times 10 fabric cycles apart around a refused push. Every
read must show ``ring_open``, level, ``ring full`` and ``ring low`` at 0. Once
``smp_clk`` runs again, ``ring_open`` must rise within the specification's bound,
and the first read after it must show ``ring_open`` at 1 and level 0. The stale
events must never be dispatched, and the next program must be pushed and applied
as before.

On a copy of the RTL with the slave from before 08a8251
(``build/status_old``), the first nine back-to-back reads showed level 0 and every
later one the stale pointer, in the simulator and in Verilator alike:

.. code-block:: text

   FAIL [198960000] fab_rst_n while smp_clk stands, read 9: ring level: read 439, expected 0
   FAIL [198960000] fab_rst_n while smp_clk stands, read 9: ring full: read 1, expected 0
   FAIL [199730000] fab_rst_n while smp_clk stands, late read 4: ring level: read 439, expected 0
   FAIL [199730000] fab_rst_n while smp_clk stands, late read 4: ring full: read 1, expected 0
   BENCH FAIL 24 failures

Reads 9 to 15 and the five late reads each fail on level and ``ring full``. Note
that ``ring low`` never failed there, because the old slave already gated it with
``ring_open``, so that part of the check has not been seen to fail. On the current
RTL all 12 runs pass in the simulator (``make bench``, ``reset_cross`` 1.05 s) and
in Verilator (``make bench-verilator``, ``reset_cross`` 1.83 s).

.. list-table::
   :header-rows: 1

   * - ``reset_cross``, ``fab_rst_n`` with ``smp_clk`` stopped
     - Before
     - After
   * - STATUS reads while the ring is closed
     - 5, ``ring_open`` only
     - 21, ``ring_open``, level, ``ring full`` and ``ring low``
   * - read pointer at the reset
     - events fetched since the last reset
     - 73
   * - slave before 08a8251
     - passes
     - fails, 24 lines (level 439 and ``ring full``)

The partition's test mode
-------------------------

Every asynchronous reset in the partition is its ``rst_n``, which the top drives
from its sample-reset synchronizer, and ``test_mode`` bypasses that synchronizer at
the top. The partition holds no synchronizer of its own, its two kinds of clock
gate take ``SCE`` from ``scan_en``, and the SRAM wrappers tie BIST off and the
delay pins high without ``test_mode``. Nothing that the plan gives test mode is
missing inside the partition, so the allow in its sign-off configuration and the
comment in ``dds_channel`` now say why the port is unread, without "yet"
(a627148).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - bench runs at the top
     - 11
     - 12
   * - spacing cases with ``LEAD`` at most 16
     - none
     - 16 cases on 4 channels: 24 commits held to their time, 40 open, 12 of them late
   * - ``lead_spacing`` run time
     - none
     - 0.78 s in the simulator, 1.5 s in Verilator
   * - sign-off bench items, top
     - 15 of 15 (top-19)
     - 16 of 16 (``--only design,bench``, 216 s with 3 threads)
   * - top mutants, all and control
     - 27 of 30, 19 of 20 (bb99a53, 03:27 to 03:34)
     - 27 of 30, 19 of 20, the same four survivors (04:40 to 04:50, 3 threads)

Not done
--------

- The rule at ``LEAD`` 16 is checked for up to 9 table writes, because no more fit
  in the 5 cycles before A. Longer runs of writes are covered only with a large
  ``LEAD`` (``env_stage``).
- The gate-level sign-off runs of the bench were not repeated with the new run.
- Mutants 29, 31 and 105 stay survivors in the draw, since sign-off's proof
  leaves them undecided. The mutant run was not repeated after 08a8251 and the
  new STATUS case, so whether 15 now dies is not known.
