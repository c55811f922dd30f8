035 Reset repair: one domain's reset, the handshakes, the ring's open flag and the envelope table
=================================================================================================

Release 4.0's RTL (a14fa01) had four faults of one family with one domain reset alone. Each
structure that crosses between the clocks had a half that acted on the other half's stale or
cleared state before that half was flushed, and the envelope SRAM's inputs were cleared between
clock edges (DR-60 to DR-63, and DR-52 in the ring). The repair is in the RTL and goes into a new
layout of both levels, which ``make signoff RECORD=1`` rebuilt from a clean clone and signed off
at both grades.

Faults, tests and fixes
-----------------------

Each case got a directed test in the project's testbench, written from the specification. Every
test fails on a14fa01's RTL at both periods, in the simulator and in Verilator, and passes on the
repaired RTL. The first failure of each on a14fa01:

.. list-table::
   :header-rows: 1

   * - Case
     - Test (run)
     - First failure on a14fa01
   * - ``smp_rst_n`` alone in the cycle before a snapshot lands (DR-60)
     - ``sample_reset_counts`` (``smp_reset``)
     - ``IRQ_STATUS[4:2]: read 4, expected 0``, in 4 of 12 rounds at 7.407 ns and all 12 at 6.667 ns
   * - ``fab_rst_n`` alone with ``smp_clk`` standing, mirrors (DR-61)
     - ``fabric_reset_mirrors`` (``fab_reset``)
     - ``LATE0 read 65536 in read 4, expected 0`` while ``smp_clk`` stands, then ``NOW_LO`` back to 0
   * - the same, ``lead_busy`` (DR-62)
     - ``lead_reset`` (``fab_reset``)
     - ``lead_busy 30 cycles after fab_rst_n: read 1, expected 0``
   * - both clocks stopped in turn after a fabric reset (DR-52)
     - ``ring_reopen`` (``reset_cross``)
     - ``STATUS read 0x01d00013 in cycle 3, ring_open 1, level 464, full 1``, for 6 to 12 rises
   * - ``smp_rst_n`` between edges while table writes drain (DR-63)
     - ``table_reset`` (``envelope``) and the table probe
     - ``envelope SRAM input en of channel 0 changed 0.100 ns after an smp_clk edge``

The probe that watches every input of each envelope SRAM runs only in the project's own runs,
since it reaches inside the design; with it, ``restart``, ``smp_reset``, ``reset_mix`` and
``reset_cross`` also fail on a14fa01. The fixes:

- Snapshot. The sample side takes a snapshot only while it sees the fabric side's open flag,
  and the fabric side lands one only while it sees the sample side's. ``snap_*`` have no reset,
  and the acknowledgement's synchronizer resets to 1 against ``req``'s 0, so a reset between
  two edges can only close the snapshot's gate.
- ``LEAD``. The value crosses from a copy in the handshake that no reset clears. ``lead_busy``
  counts the acknowledgement only while the sample side is seen open, and the sample side takes
  a value only while it sees the fabric side open.
- Ring. The sample side's flag passes one register after its three-flop synchronizer, as the
  read pointer does, so ``ring_open`` never shows before the cleared pointer.
- Envelope table. The port registers, the registers that feed them directly and the three
  update strobes take a copy of the channel's reset through two flops (``table_rst_n``), which
  asserts and releases on edges; the queue's entries and the write data have no reset.
- The crossing waiver of ``fab_rst_n`` with scheme ``other`` names the registers that use the
  pin directly. Its first run on the repaired top (top-53) reported 13 spare flops among the
  fabric registers as unlisted, which the entry now names too; top-54 passed.

The table reset and the partition's power
-----------------------------------------

The first cut put the whole envelope engine on ``table_rst_n``. The partition then drew
17.556 mW at 150 MHz (ch-43), 1.44 mW over release 4.0, and narrowing the reset to the table
port left 17.155 mW (ch-44). Synthesis had left 204 bits of the envelope ungated: 78 inferred
gates against release 4.0's 104. Three syntheses of the partition found the cause:

.. list-table::
   :header-rows: 1

   * - ``table_rst_n``
     - Inferred gates
     - Gated bits
   * - ``rst_n`` itself (no copy)
     - 109
     - 826
   * - the copy, without the test-mode bypass
     - 107
     - 810, 48 of them keeping a multiplexer
   * - the copy behind the test-mode multiplexer (the design)
     - 78
     - 588

Synthesis gates no bank whose enable reads a register behind that multiplexer, and the bypass
is needed so that the tester holds the reset in test mode. The RTL therefore gates those banks
itself through the ``clock_gate`` wrapper, as the top does for its sample-domain banks: each
write-queue entry, the write data, the three staged entries and the staged envelope, 9 gates
over 192 bits. The partition then drew 15.863 mW at 150 MHz and 14.305 mW at 135 MHz (ch-45,
ch-46). That RTL kept the queue's entries as an array, which the sign-off's RTL comparison read
as a memory it cannot model (ch-47), so each entry became a register of its own. On that
layout the partition draws 16.552 and 14.951 mW (ch-48, ch-49, and the recording), 0.44 mW over
release 4.0's 16.112 and 14.517 mW, and the tops count it as 16.6 and 15.0 mW. The power
breakdown (``make power-breakdown POWER_ANALYSIS=openroad``) puts the difference in the clock
tree: 649 buffers and 5.29 mW against release 4.0's 602 and 4.74 mW, most of them behind the
RTL gates of 16 to 32 flops. Gates of eight flops or fewer, as synthesis makes them, would need
none; that was not tried.

Layout
------

- With the scan controls free, layout timed ``rst_n`` through the table reset's test-mode
  input at the functional period. That input is live only in test mode, and the first layout
  repaired the path to +0.053 ns with about 590 more cells. Layout now leaves its recovery out
  (``dds_channel.func_mode.sdc``, in the branch that only layout takes) and keeps its removal;
  the sign-off's ``func`` and ``shift`` modes time the path as before.
- The spare flops took the domain's main reset but joined the chain wherever the nearest chain
  member was, so spare_c022 sat between two envelope flops on ``table_rst_n``. The equivalence
  checker refused it as an unpaired flop on a control path. A spare now joins its chain only
  between two flops on its own reset.
- With ``test_mode`` free, the checker then refused the table reset's multiplexer as a clear
  that may pulse. The placed and routed proofs now hold ``test_mode`` at 0 beside ``scan_en``,
  in mission use, as the sign-off's RTL comparison does; the scan shift simulation judges test
  mode.
- The spare check's metal case names a gate and two nets of the routed top, which the new top
  renamed (``_14759_``, ``_08827_``, ``_08427_``).

Mutants
-------

The repaired RTL gives new draws. On the first repaired RTL ``dds_top_150`` caught 25 of 30:
mutant 21 (``u_lead.lead_held[14]`` inverted) survived, because no run saw the sample side's
``LEAD`` bit by bit. ``lead_dispatch`` (behind ``lead_spacing``) now checks dispatch against
``now + LEAD`` for 0x155555 and 0x2AAAAA, also with ``smp_clk`` standing through the write, since
the mutant's flop inverts on every fabric edge and shows only after an odd count of them. On the
final RTL ``dds_top`` left mutant 28 (``u_chan2.u_envelope.queue_tail`` never reset); ``table_reset``
now writes and plays five new entries after each reset, checked against the model at the ports,
and catches it. The recorded draws on the final RTL catch 28 of 30 and 19 of 20 at the top,
with survivors 15 (the read pointer's first synchronizer stage never reset) and 27
(``look_end[20]`` stuck at 1 in ``moving``) and, in control, 104 (``moving`` stuck at 1 in the
envelope gate's enable). The partition's draws catch 30 of 30, two more proved equivalent by
the sign-off, and 15 of 20 control mutants, with control survivors 93, 97, 100, 102 and 107.

Sign-off
--------

``make signoff RECORD=1`` ran on a clean clone of d5610ef beside the lock, from 08:27 to 09:56
on 28 December. It rebuilt both levels (DEF md5 d6c76cca for the partition and eee32e8e for the
top, the same as the working build), ran the sign-off command on the four configurations one at
a time and then the project's steps. An earlier recording of 9af50c3 (ch-47) stopped at its
first configuration: the sign-off's RTL comparison read the reset-free write queue as a memory
that it cannot model, so each entry became a register of its own (10ebe66).

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz
     - 135 MHz
     - Release 4.0, 150 MHz
   * - verdict
     - SIGNOFF PASS at both levels (ch-50, top-55)
     - SIGNOFF PASS at both levels (ch-51, top-56)
     - PASS, PASS; ``dds_top`` OPEN on mutants
   * - partition power, block power (estimate)
     - 16.552, 89.124 mW
     - 14.951, 81.250 mW
     - 16.112, 86.908 mW
   * - partition setup, hold
     - +0.615, +0.085
     - +1.052, +0.085
     - +0.767, +0.076
   * - top setup in ``func``, in ``shift``, hold
     - +0.441, +0.966, +0.056
     - +0.848, +0.966, +0.056
     - +0.490, +0.838, +0.072
   * - flat ``smp_clk`` and ``fab_clk`` setup, hold (own check)
     - +0.422, +0.894, +0.059
     - +1.140, +0.894, +0.059
     - +0.441, +1.060, +0.077
   * - sample-clock skew, slow and fast (own check)
     - 0.399, 0.194
     - the same
     - 0.385, 0.193
   * - mutants, all and control
     - top 28 of 30, 19 of 20; partition 30 of 30, 15 of 20
     - the same
     - top 26 of 30, 19 of 20; partition 29 of 30, 16 of 20
   * - trunks, partition and top (compliance check)
     - 266, 392
     - the same layouts
     - 234, 305
   * - hold cells, partition and top (power breakdown)
     - 75, 206
     - the same layouts
     - 85, 161

The top's worst path stays the ring fetch into the phase multiplier. The sign-off's aims hold:
+0.05 ns at the top and in the flat check, +0.18 ns in the partition, and every hold and
recovery check met at both grades. The hold cells are over the aim of 100 at the top, as in
release 4.0, and the trunks grow with the envelope's nine gates.

Project steps
-------------

25 of the 28 steps passed. These did not:

- ``own-checks`` fails on the top's starting utilization alone, 49.6% against 54% with a band of
  4 points, as in release 4.0 (49.3%).
- ``test-equiv-gating`` ended its proof of the gated netlist with ``dispatch_go_term`` without
  an answer after 528 s, against a budget of 600 s, while other work ran on the machine. The
  same case failed as it must in 90 s on idle cores before the recording.
- ``prove-survivors`` failed. The envelope's cases name only ``rst_n`` as the reset, and the
  engine's copy of it, two edges late, leaves the two designs apart in the first steps of the
  proof, so mutants 27 (``mutant_30``), 104, 97 and 109 ended FAIL; ``rd_gray_reset_one`` no
  longer differs at an output, since ``ring_open`` now waits one register more, so its proof
  passed where it must fail.

``test-equiv-routed`` passes on this top: the ``phase_product`` case, which ended without an
answer in release 4.0, is found in 32 s.

What was not run or stays open
------------------------------

- No hand-off was built from the head and no ``signoff run --release`` was made, so the head
  is not a release. ``ID`` reads release 4.0's 0x0DD5_0400.
- The survivors' proofs were brought up to the recorded draws after the recording (ea7e3a9).
  Shared registers are merged before the comparison so that both designs power up alike, the
  comparison starts in step 3, the envelope gate's cases compare only while ``rst_n`` is
  high, and the partition stands behind the top's reset synchronizer. Top 15, 27 and 104 and
  partition 93, 97, 100 and 107 are proved equivalent, ``rd_ptr_one_ahead`` replaces
  ``rd_gray_reset_one`` as a planted difference that reaches an output, and the 11 cases pass
  (see below). Partition control survivor 102 (``empty`` stuck at 1) changes ``chan_idle`` in
  two cycles after one word arrives, and has no test.
- ``test-equiv-gating`` ran again on idle cores of the same clone and again ended
  ``dispatch_go_term``'s gated-netlist proof without an answer (521 s), and with a budget of
  1,500 s it stopped without one after 670 s, so the failing case of
  release 4.0's gated proof is open; the proof itself passes (``equiv-gating``, 73 s).
- The table probe sees an SRAM input change between edges only in the project's own bench runs.
- The partition's extra 0.44 mW was not won back.

``make prove-survivors`` on ea7e3a9 (10:53 to 11:03 on four cores, beside a CI run) printed:

.. code-block:: text

   TEST PASS flush_two_clocks: the proof fails and an output differs in step 16 (431 s)
   TEST PASS mutant_104: no output differs from rtl/ after the first reset (signal correspondence and PDR, 19 s)
   TEST PASS mutant_15: no output differs from rtl/ after the first reset (signal correspondence and PDR, 6 s)
   TEST PASS mutant_27: no output differs from rtl/ after the first reset (signal correspondence and PDR, 58 s)
   TEST PASS partition_mutant_93: no output differs from rtl/ after the first reset (signal correspondence and PDR, 156 s)
   TEST PASS rd_ptr_one_ahead: the proof fails and an output differs in step 21 (55 s)
   PASS survivors: 11 cases, 433 s
