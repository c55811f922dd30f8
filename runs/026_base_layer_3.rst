026 Base layer 3 at 135 MHz
===========================

Base layer 3 is the source of the 150 MHz grade: release 2.1's ring-low event as
written RTL in the AHB slave, ``ID`` at 0x0DD5_0300, and the testbench fixed for
both sample-clock periods. The head builds it with release 2.0's flow, floorplan
and settings and signs it off at 135 MHz. It is the grade's starting point and not
a release. Record 027 gives the trial of the same source at 150 MHz.

The source
----------

``rtl/top/ahb_slave.sv`` is the only RTL file that differs from release 2.0
(6e63614). It takes release 2.1's RTL patch as written logic: the event register
``ring_low_event`` with its asynchronous reset, its next value (a rise of the flag
sets it and wins over a write of 1 to bit 5 in the same cycle), the read term of
``IRQ_STATUS[5]`` and the interrupt term. ``ID_MAJOR`` is 0x0DD5_03 and the
revision bits' ``VALUE`` is 8'h00, so ``ID`` reads 0x0DD5_0300. *Trestle-DDS
interface* gives release 3.0 in its release table and in the ``ID`` text, and its
section "The ring-low event" with the cycle table is release 2.1's and now
describes the RTL.

The testbench and the model take release 2.1's patches, with ``ID`` expected as
0x0DD5_0300, and ``ring_low_event`` is the fourteenth run. The sign-off takes
twelve plusargs entries, so its bench chains the run behind ``ahb`` and
``ring_low`` (``+test=ahb,ring_low,ring_low_event``). ``make bench`` and ``make
bench-verilator`` run every run at 7.407 and 6.667 ns against the 10 ns fabric
clock. At 6.667 ns seven checks that leaned on the 135 MHz ratio failed, and now
follow the period (2b9badd):

- ``ring_open`` is timed over back-to-back reads through its bound, since idle
  cycles between polls put it 3 ns over at 150 MHz;
- ``lead_busy`` is timed to the cycle against 4 sample plus 4 fabric clocks;
- ``NOW_LO`` may lag by 16 fabric cycles, and the read's own lag is counted in
  sample clocks of the period;
- ``fab_rst_n`` falls at the same fractions of a sample-clock cycle, and the sync
  case releases ``smp_rst_n`` just after an edge;
- the set-and-clear walk steps through four fabric cycles;
- the workload's schedule and the ``LEAD`` that holds commits in the channels
  through a full ring keep their fabric time;
- ``smp_reset`` fails if its commits apply before the reset, which happened at
  150 MHz.

The bench's failing copies of the slave (``make test-bench-id``,
``test-bench-event``) and the thirteen hand faults of the event, which now apply to
``rtl/top/ahb_slave.sv`` (``make test-event-faults``, ``tests/cases/event_faults``),
are in CI. Each fault ends in BENCH FAIL in ``ring_low_event``. The minor revision
0x00 fault of release 2.1 is now the right value and gave way to ``ID[31:8]`` left
at release 2.0's 0x0DD5_02.

Equivalence with release 2.1
----------------------------

``make equiv-release-2-1`` takes release 2.0's ``rtl/`` and release 2.1's RTL
patch from the release commit 17305ee, applies the patch with no fuzz and gives
the copy base layer 3's ``ID_MAJOR`` and revision value. ``scripts/id_constants.py``
shows that the copy differs from release 2.1 in these two lines alone. Each side is
then synthesized with the partition as a black box and proved against the other
side's RTL by the equivalence checker, with no input held:

.. code-block:: text

   equiv-release-2-1       pass: 1427 of 1427 compare points proved, both ways (17 s)
   test-equiv-release-2-1  ID left unreplaced: differs at ahb_hrdata[0], registers u_ahb.hrdata[0], [8]
                           set and clear swapped (event_clear_wins.patch): differs at ahb_irq and
                           ahb_hrdata[5], register u_ahb.ring_low_event

Both targets run in ``make signoff``. They need the release commit, so CI, which
may clone only the head, does not run them.

The head
--------

Release 2.1's metal-change flow, its patches under ``eco/``, its configuration and
its checks left the head (5efbf4a, f443177). The mask comparison stays as
``scripts/mask_compare.py`` with its failing cases on the head's top GDS (``make
test-mask-compare``). Releases 2.0 and 2.1 were rebuilt from clean clones of
9b19fb0 and 17305ee with ``make top-gds`` and, at 17305ee, ``make eco-final
eco-gds``. Their layouts equal the recorded ones: partition DEF ``639a7b24``, release
2.0 top DEF ``1780a88e`` and GDS ``0e89be71``, release 2.1 top DEF ``eb74f54e`` and
GDS ``66fbdc3e``. Those clones built layouts only and ran no sign-off.

The flow places base layer 3's spares anew, so every cluster is complete. The
partition is release 2.0's layout to the byte (DEF ``639a7b24``, GDS ``05cb93b8``),
since its RTL and flow are unchanged. The top is new (DEF ``48437c35``, GDS
``414f5eec``).

.. code-block:: text

   CHECK PASS spares dds_channel   1.61% of cell area, 26 of 26 clusters complete, worst 137.40 um
   CHECK PASS spares dds_top       1.71% of cell area, 39 of 39 clusters complete, worst 134.94 um,
                                   revision value 0x00, expected 0x00

Sign-off
--------

``make signoff RECORD=1`` ran on a clean clone of 4b5e13e with an empty ``build``
folder and the lock folder beside it, from 01:58 to 02:39 (41 min 15 s). It built
both levels from RTL to GDS, ran one whole sign-off a level (ch-28, top-37),
then every project check with its failing case:

.. code-block:: text

   SIGNOFF PASS dds_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dds_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks then passed, 15 steps of 15:

.. code-block:: text

   own-checks              CHECK PASS own_flat_timing, own_skew, own_utilization, own_compliance,
                           own_tm2, own_current_density, own_clock_slew, own_flow_abstract
   gate-checks             CHECK PASS xcheck and scan shift of both final netlists, each failing
                           every bad case (3 and 4)
   check-spares            CHECK PASS spares dds_channel, CHECK PASS spares dds_top
   equiv-routed-channel    pass; equiv-routed-top pass; test-equiv-routed pass
   equiv-release-2-1       pass (1,427 of 1,427 compare points, both ways, 18 s)
   test-equiv-release-2-1  pass (both cases refused by the copy check and failed by both proofs, 96 s)
   formal-timeline         pass; test-formal-timeline pass
   check-floorplan         CHECK PASS floorplan dds_top, placed utilization 59.3% (bound 60%)
   test-mask-compare       pass (163 s)

The same steps had passed at 1f2c6ad in ch-27 and top-36 (00:20 to 01:03, 42 min
27 s), before the bench's new checks below. Both runs built the same layouts and
gave the same figures, coverage and default mutant draws.

The bench passed every run on the synthesized and the routed netlist of both
levels from three random starts and from all ones (the sign-off's gatesim, 24 items
at each level). Each run that reads ``ID`` prints it, and every such line of the
routed top's runs reads:

.. code-block:: text

   identity: ID reads 0x0dd50300

Mutants
-------

The sign-off's draw of ``dds_top`` holds three mutants of ``ahb_slave.sv``, and
none of them in the event's logic:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - 11
     - ``waiting && push_ok`` inverted as the condition that loads ``order_ref``
     - ``envelope``
   * - 99
     - ``~ring_open`` stuck at 0 in ``push_rejected``
     - ``smp_reset``
   * - 101
     - the value after ``hreadyout <= 1'b1`` stuck at 0, in ``waiting``
     - ``workload``

The thirteen hand faults stand for the event's logic (``make test-event-faults``).
Four mutants of the top's draw survive, as in release 2.1's, and the draw passes
with 27 of 30 and 19 of 20 in control. None of them changes an output that a run
can reach, by our reading of the RTL; no proof of it was run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run sees it
   * - 15
     - ``u_ring.u_rd_gray_sync.meta`` never reset (``sync_3ff``)
     - every reset that reaches the synchroniser also resets the read pointer that
       it samples, so its first stage takes the reset value from the next edge on
   * - 29
     - ``look_end[20]`` stuck at 1 in ``look_position != look_end`` (channel 1)
     - ``moving`` feeds only the envelope's clock-gate enable and its flush count,
       which holds the gate open eight clocks past the end so that the pipeline
       settles; further clocks load the same values
   * - 31
     - ``u_timeline.time_zero`` never reset
     - its next value ``fire`` is 0 while the timeline is in reset, and the
       partitions that read it are held in reset by the same reset
   * - 105
     - ``moving`` stuck at 1 in ``start || moving`` (channel 0)
     - the same gate stays open, which changes power only

The partition's draw passes with 29 of 30 and 16 of 20 in control. Its survivors
are ``u_envelope.preread_busy`` never reset (14), ``start`` inverted and stuck in
the logic of ``fetch_hold`` and ``env_enable`` (92, 97), ``u_update_fifo.empty``
stuck at 1 (101) and ``moving`` stuck at 1 (109), as in release 2.0.

Review draws with other seeds showed where the bench was thin. At 1f2c6ad,
``--seed 1`` caught 24 of 30 and 17 of 20, and ``--seed 3`` 22 of 30 and 17 of 20,
both under the bar. The bench then gained checks from the specification
(5f828e4, 4b5e13e): a PHASE stage, a plain FREQ stage and a commit clear the
pending coherent entry on every channel and tone; a commit late at the FIFO head
alone sets ``IRQ_STATUS[2]``; one apply-now commit alone on each channel counts in
``LATEn[31:16]``; commits reach the head 1 to 8 clocks after their time on every
channel; every tone goes to zero amplitude and back; coherent stages stamped up to
2^21 ahead follow a sync restart with complementary frequency words; all three
staged envelope entries are written behind each stage; and snapshots around an
armed restart's sync edge hold ``STATUS[5]`` to the other mirrors. In a working
clone of the same bench both draws then passed with 26 of 30 and 18 of 20, on the
bar. Their twelve survivors are three long counters (``now_high_plus[15]``,
``snap_now[39]`` and a 2^25 count), five clock-gate enables and flush counts that
change power only, three synchroniser resets that show only with the fabric clock
stopped in reset, and the FIFO's high SRAM written on the falling edge with the same
address and data. The phase digit products of ``time[31:24]`` stay out of reach,
since a stage time is at most ``now`` plus 2^22. The default draws were unchanged
by the new checks.

Against release 2.0
-------------------

Slack in ns, setup at the slow corner and hold at the fast one, from sign-off's
reports; skew from the project's skew check over all 11,222 sample-domain
registers, the latest late arrival less the earliest early one; hold cells are
the ``hold`` instances in the top's final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (ch-24, top-33)
     - Base layer 3 (ch-28, top-37)
   * - partition setup ``func``, ``shift``
     - +0.360, +17.68
     - +0.360, +17.68
   * - partition hold
     - +0.090
     - +0.090
   * - top setup ``func``
     - +0.838 (``fab_clk``, ``ahb_hwdata[1]`` to ``hrdata[1]``); ``smp_data`` +0.594
     - +0.535 (``smp_clk``, ``u_ring.fetch_data[67]`` to ``u_timeline.u_phase_mult.p01[15]``);
       ``smp_data`` +0.910
   * - top ``shift`` setup, recovery
     - +1.019, +0.703
     - +1.075, +0.863
   * - top hold
     - +0.083
     - +0.068 (``u_ahb.event1[17]`` to the ring SRAM's ``A_DIN[17]``)
   * - sample-clock skew, slow and fast
     - 0.648, 0.277
     - 0.495, 0.282
   * - top's sample registers against the partitions', mean at the slow corner
     - 0.280 later
     - 0.147 later (1.995 against 1.848 ns)
   * - hold cells at the top
     - 308 buffers, 57 delay cells
     - 184 buffers, 47 delay cells
   * - cells, cell area (partition)
     - 17,570, 280,869 um2
     - 17,570, 280,869 um2
   * - cells, cell area (top's own)
     - 22,014, 398,936 um2
     - 21,818, 397,878 um2
   * - power, workload, typical corner
     - 18.7 mW a partition, 102.8 mW in all
     - 19.0 mW a partition, 103.0 mW in all

The partition's layout is the same, so its power moves only with the bench's
workload run, whose schedule now keeps its fabric time. The top's clock tree stage
stopped at five ``buf_4`` steps before ``smp_clk_top`` (2.216 ns against an aim of
2.241 ns, 25 ps short) where release 2.0's took six (2.301 against 2.247 ns, 54 ps
past). The top's sample registers therefore clock 0.13 ns nearer the partitions'
registers, hold repair needs 124 fewer buffers, and the skew falls by 0.15 ns at
the slow corner. The step is the same quantization that record 027 finds behind
R-12, so the gain rests on where the aim fell for this netlist and is not a fix.
The top's worst setup path is now a sample-clock path from a ring fetch register
at the SRAM pins into the phase multiplier, the path that also leads at 150 MHz in
record 027. The fetch register (``sg13g2_sdfrbpq_1``) drives 47 fF with a 0.31 ns
edge, and the synthesized top differs from release 2.0's (16,473 cells against
16,620), so we did not separate the netlist's part from the tree's.

Flat timing across the hierarchy (``own_flat_timing``) passes both modes at both
corners, with ``smp_clk`` setup +0.28 ns (``u_update_fifo.buffer_count[1]``) and
``fab_clk`` +0.78 ns (``hrdata``), and hold +0.07 ns at the fast corner (ring SRAM
``A_DIN``).

Not run
-------

No read-back, ``make test-handoff`` or ``signoff run --release`` ran for the head,
since it is not a release, and no views were handed off. ``make handoff`` and ``make
compare-abstracts`` did run in the checkout of ch-27 and top-36, and found both
abstracts equal to release 1.0's lists (126 and 384 pins, 575 and 1,282 obstruction
shapes). A first clean run on f443177 at 23:30 on 26 December was cut off by a stop
of the machine after the partition's SIGNOFF PASS, and nothing of it was kept.
``runs/signoff.csv`` still holds release 2.1's ``dds_top_eco`` rows, which the head
no longer runs. The top's power and drop count each partition as its
measured power, so they are estimates.
