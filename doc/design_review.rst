Trestle-DDS design review
=========================

The plan was reviewed once before design work. Each fault below was shown with a
concrete case worked through the requirements and the plan, and the plan was then
fixed. The last column names the bench run, flow run or check that covers the
fix. Bench runs are selected with ``+test=NAME``, and flow and sign-off runs are
named as in the project's run table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - serious
     - The ring holds 37 events when ``fab_rst_n`` falls alone. The write pointer
       returns to 0 and the read pointer stays at 37, so the sample side sees 475
       stale entries and plays old pulses again. ``smp_rst_n`` alone replays the 37
       events. Pushes taken while ``smp_clk`` is stopped after a reset advance the
       write pointer against a read side that was never released.
     - Either reset empties the ring on both sides, with both pointers, their Gray
       copies and their synchronizers. Pushes get ERROR until a handshake across
       both clocks shows both sides released. The minimum reset length (40 ns)
       covers both synchronizers.
     - bench ``fab_reset`` and ``smp_reset``: each reset alone in mid-traffic with 0,
       1, 255 and 256 entries, at the minimum length, with transfers from the first
       cycle after it. Bench ``reset_mix``: both resets from a random start, both
       together with 37 entries, resets in each cycle of a pointer transfer either
       way, pushes while ``smp_clk`` is stopped, and a fabric reset while it is
       stopped
   * - DR-02
     - serious
     - A commit dispatched 10^8 clocks after its time looks 663,296 clocks ahead
       to a 24-bit compare. It holds its channel for 4.9 ms, and the shared ring
       then stalls every channel.
     - The timeline decides lateness in 48 bits and sends a late commit with the
       apply-now flag.
     - bench ``spacing``: commits late by 1, 12, about 1,000 and about 5,000 clocks
       apply at once and are counted, and events 2^24 and 2^32 clocks ahead stay in
       the ring. Lateness of 2^23 + 1 and 10^8 clocks is not simulated, since it
       takes 8 and 100 million clocks. Instead, ``make formal-timeline`` proves by
       induction that the timeline flags exactly the commits below ``now + 12`` at
       dispatch, in 48 bits from any reachable state, with both figures as witnesses.
       The channel's handling of the flag rests on the bench
   * - DR-03
     - serious
     - A second shot written from time 100 after a shot that ended near 10^6 is
       either rejected by the order rule or dispatched at once against the old
       ``now``. A sync edge while commits wait in the FIFOs strands them for about
       10^6 clocks.
     - A ``RESTART`` event resets the order reference when it is pushed, waits until
       every channel is idle, then for the armed sync edge, and restarts ``now``,
       ``now + LEAD`` and the local times together. A sync edge at any other time
       is ignored and counted.
     - bench ``restart``: a stray sync edge while running, shots back to back with
       and without sync while a commit still waits, and sync edges around the end of
       a sample reset
   * - DR-04
     - serious
     - A commit for T + 4 behind eight stage words reaches the head at T + 9, fires
       then, and nothing counts it. Table writes queued while an envelope plays
       every cycle hold the head for about 200 clocks and stall the ring for all
       channels.
     - A commit past its time at the head applies at once and is counted per
       channel. The specification states the minimum commit spacing. The envelope
       rate is at most half an entry per clock, and table writes drain from a
       queue beside the engine on free cycles.
     - bench ``spacing``: commits at and below the minimum spacing with 0, 4 and 8
       words between them, late counts against the model. Bench ``envelope``: a full
       table reload while an envelope plays at the highest rate
   * - DR-05
     - serious
     - With a synchronizer on HRESETn the slave leaves reset two ``fab_clk`` cycles
       after the bus master, so a write in the first cycle completes OKAY and is
       lost.
     - ``fab_rst_n`` is used as the synchronously released HRESETn, without a
       synchronizer, and its recovery and removal are timed from the pin.
     - bench ``fab_reset``: a write and a read in the first cycle after
       ``fab_rst_n`` rises. Sign-off slack check: recovery and removal of
       ``fab_rst_n``, which pass on the routed top in both modes at every corner
       (top-07 and top-09)
   * - DR-06
     - minor
     - Registering every partition port at the pin would put the partition reset
       and ``scan_en`` behind scan flops, so shift data would reach an
       asynchronous reset.
     - The reset, ``scan_en``, ``test_mode`` and the scan ports are exempt from the
       pin-register rule.
     - ``make scan-shift``: shift simulation through every chain of both routed
       netlists with the resets held, seen to fail on a cut, an inverted link and a
       low ``scan_en`` (``make scan-shift-bad``). Sign-off structure check of the
       partition netlist
   * - DR-07
     - serious
     - The envelope reads its first two entries after the commit and needs three
       clocks more than the phase path, which pushes the latency to 16 with no
       margin.
     - An ``ENV`` stage pre-reads the start entries into a staged set on free
       cycles, and the envelope multiply sits inside the amplitude path's own
       delay. Latency was planned at 14 at most and is 12.
     - bench ``workload``: figure ``event_latency_clk`` from frequency, phase,
       coherent frequency, offset, amplitude and envelope commits on every channel,
       which must all be equal and 12 (measured 12). The sign-off goal holds it
       to 16 and passes
   * - DR-08
     - serious
     - A coherent return to f1, staged with the earlier commit time T1 but
       committed at T2, loads f1 * T1 at T2 and is off by f1 * (T2 - T1).
     - A stage's time is the time of the commit that applies it. The top keeps the
       pending coherent time of every channel and tone and counts a commit whose
       time differs.
     - bench ``spacing``: a coherent f1, f2, f1 round trip against the model, a
       mismatched stamp counted once and still applied, and a plain stage that
       clears the pending time. Bench ``ahb``: the mismatch interrupt
   * - DR-09
     - serious
     - ``time_zero`` passes d registers, so the local time lags ``now`` by d after a
       restart but not after reset, and a latency counted from the local time
       breaks the 16-clock limit.
     - The registered ``time_zero`` loads the local time with d (2), so that it
       equals ``now[23:0]``. Latency is measured from ``now``.
     - bench ``restart``: latency probes after reset, after sync restarts and after
       a restart without sync, which must all be 12 (measured 12)
   * - DR-10
     - serious
     - A 41 um band between RING0 and RING1 needs about 25,000 um2 of flops, 94% of
       its rows. The top's 2,000 flops leave 6.4 um2 for each other cell in a
       355 um spine.
     - The band is at least 80 um (138.97 um as placed) and holds only ring
       registers and hold buffers. The west bus stage moves east of the pair. The
       top's area is recomputed from its flop count and the spine raised to
       423.36 um.
     - first placement of each level (ch-01 and top-02), with cell and flop
       counts. ``make own-utilization``: the top starts at 55.1% on the spine of
       438.48 um that the outline at RTL freeze gives (58.0% on the first spine
       after the second review's fixes). The floorplan check in CI holds the band,
       the keep-outs and the placed utilization, where the top's 59.4% stands
       open
   * - DR-11
     - serious
     - Rails lie on every ninth Metal5 track, so one rail in four is on a reserved
       track and two more are too close for a TopVia1 landing. Every usable rail
       then belongs to one net, and the other supply is never tapped.
     - A Metal4 bar under each TopMetal1 strap ties every rail it crosses. Via4 and
       TopVia1 sit only where their Metal5 landing clears the reserved tracks.
     - the power stage of each flow, which stops on any supply shape on a reserved
       track (seen to fail once), and ``make own-compliance`` on both routed levels,
       with the partitions' Metal5 placed in their four orientations, seen to fail
       on a hand-made layout and on partitions moved by one track. It passes on
       both routed levels with no shape on or beside a reserved track. Sign-off
       grid, ir, lvs and drc pass at both levels (ch-10 and top-12), with drops of
       0.65 mV in the partition and 3.3 mV in the top's own cells
   * - DR-12
     - serious
     - With ``TONES`` chosen from synthesized counts, 16,000 synthesized cells place
       as 19,000 to 20,000 once the tree and repairs are in, and the die comes to
       about 90,000 cells against 76,000.
     - ``TONES`` is set from the placed count without fill, which makes about
       13,500 synthesized cells per partition the target.
     - trial synthesis with one, two and three tones (ch-02 to ch-04), and the
       first channel placement (ch-01): 14,567 synthesized and 16,340 placed cells
       with ``TONES`` = 2, before the clock tree, and 17,226 routed (ch-09).
       The routed block still comes to 91,248 cells, because the top has 22,344
       against its estimate of 12,000, which stays open
   * - DR-13
     - minor
     - TM2.bR applies where either line is wider than 5 um. A 10 um strap 2 um from a
       4 um ring for 2 mm met the plan's first wording and fails DRC.
     - The rule is stated as the kit states it, for straps, rings and pins.
     - ``make own-tm2`` on each GDS, seen to fail on a generated 10 um strap 2 um
       from a line (``make test-own-tm2``). On the routed top all 96 TopMetal2
       shapes are 4.0 um straps, so the rule binds nowhere, and the partition has
       no TopMetal2. Sign-off drc
   * - DR-14
     - minor
     - A 16-bit unsigned table value with its sign is 17 bits, but the amplitude
       multiplier was planned for 16.
     - The multiplier takes the 17-bit signed sine.
     - bench ``envelope``: full-scale sine at full amplitude on every tone, with
       tones in phase saturating the sum, against the model

Second review
-------------

A second reading of the plan and the requirements, after the first full pass to
GDS, sent the cases below. Each was turned into a bench run, an assertion, a proof
or a layout check and run on the design as it stood. The last column gives the
outcome.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-15
     - serious
     - All channels are idle and ``LEAD`` is 1000. A channel 0 commit for time 5000
       is dispatched at ``now`` = 4000, and a ``RESTART`` without sync reaches the
       head one clock later, while the commit is still in the boundary registers
       and every channel still reports idle. The restart would fire, and the
       commit would then wait for 5000 of the new run.
     - Already handled. The timeline ignores the idle flags until 8 cycles after
       its last dispatch, and a word needs 4 cycles from dispatch to the idle flag
       at the top. The specification now states both figures.
     - bench ``restart_flight``: a restart behind an on-time commit, an apply-now
       commit and a lone stage word, against the model, and an assertion that no
       word is in flight and every FIFO is empty when ``time_zero`` fires. On a
       copy of the RTL without the 8-cycle wait the assertion fails in every
       variant, and the on-time commit also misses its samples
   * - DR-16
     - serious
     - Entry 10 holds 0. A channel's FIFO carries an ``ENV`` stage from 10, a table
       write of 1000 to entry 10 and the commit that starts the envelope. The write
       drains after the pre-read, so the pulse starts from 0. A commit straight
       behind its ``ENV`` stage could also take the previous staged pair.
     - Fixed. A write that drains after the pre-read and hits the start entry or
       one of the two after it also updates the staged set, and the specification
       says that an envelope reads the table as every write before its commit
       left it. A commit that starts an envelope already waited for the pre-read
       and the write queue, and counts as late if that makes it late.
     - bench ``env_stage``: writes to the start entry and the two after it behind
       the ``ENV`` stage, and a start commit straight behind its stage. It failed
       on the earlier RTL with the envelope starting from 0
   * - DR-17
     - serious
     - The read pointer is 57 and the synchronized write pointer 60 when
       ``fab_rst_n`` falls just before a ``smp_clk`` edge. The crossed reset cleared
       the ring's read side and the prefetch queue asynchronously while the
       dispatch registers kept running, so a half-cleared word could reach a
       channel, or a flop go metastable. ``smp_rst_n`` likewise cleared the fabric
       side's ring-open flag in the middle of a push, which could split one AHB
       response.
     - Fixed. Each crossed reset is caught at once by a reset synchronizer and
       reaches the running logic on a clock edge, two flops later. Each side of the
       ring raises an open flag after its flush, either reset clears both flags at
       once, and each side works the ring only while it sees the other's flag, so
       a stopped clock keeps the ring closed. The pointers cross through three
       flops, one more than the flushes.
     - bench ``reset_cross``: crossed resets at eight points inside a cycle with
       the ring holding entries, during pushes and with the other clock stopped,
       checking responses, dispatches and the reopened ring, with assertions that
       each flush falls only on its own clock's edge. The assertions failed on the
       earlier RTL. Sign-off crossings
   * - DR-18
     - serious
     - An event due in 10 s sits in the prefetch queue when ``fab_rst_n`` is pulsed
       alone. If the queue and the multiplier were not flushed, the new program
       would wait behind it, and a prefetched ``RESTART`` waiting for sync would take
       the sync edge meant for the new one.
     - Already handled. Either reset flushes the prefetch queue, the multiplier
       pipeline and the armed restart. The specification now says so, and that
       words already dispatched still apply. The timeline's counters were moved to
       the sample reset alone, as the register map has them, which the same run
       found.
     - bench ``restart_flight``: a far event and an armed and an unarmed restart
       dropped by a fabric reset, a new program on time after it, and the stray
       count across the reset
   * - DR-19
     - serious
     - An envelope plays at 0x8000. A channel's FIFO holds a commit at T, 100
       table writes and a commit at T + 101, which met the old spacing rule. The
       write queue drains one write per two clocks, so the second commit applies
       about 92 clocks late.
     - Fixed in the specification. A table write counts 2 and an ``ENV`` stage 11,
       and a commit that starts an envelope needs 2 more. The figures were found
       from the RTL and a partition-level sweep, which is exact at every boundary
       for a start commit.
     - bench ``env_stage``: 15 spacing cases at the rule and one cycle closer,
       behind 100 writes with the envelope playing and standing still. The test
       fails with a write counted as 1
   * - DR-20
     - serious
     - At the top the last ``smp_clk`` buffer before a partition drives only its
       clock pin, so the plan's definition made that net a leaf, free to route
       below Metal4, and the compliance report passed it. Inside the partition
       the pin feeds clock buffers, so the mask-set rule counts it as a trunk.
     - Fixed. Any net that drives a partition's clock pin is a trunk, in the
       flow's routing rule and in the compliance check. Only SRAM clock pins are
       macro leaves.
     - compliance report of the routed top, and its failing case
       (``make test-own-compliance``): a block and an SRAM clocked on Metal3,
       which the old definition passed

Closure
-------

The closure work read the last open item, the margins, the tests and the tools
again after the second review. Each finding below held on a run or a test, which
the last column names.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-21
     - minor
     - The locked limits came to hold the die-area goals of the RTL-freeze
       outline, which both configurations also stated.
     - The limits are copied in unchanged, and the configurations no longer state
       the goals.
     - ``signoff lock``, and the goals check of each whole run
   * - DR-22
     - serious
     - The floorplan check held the placed top to the specification's starting
       figure of 54% and its band of 4 points, although placement adds port
       buffers, trees, ties and repair by design. The row stayed open at 59.4%.
     - The starting-utilization check holds the starting figure. The plan bounds
       the placed figure by the placer's target density less padding and what
       the later stages add (62% partition, 60% top), and the floorplan check
       holds it there. The area of the growth table was recovered as well
       (record 016).
     - floorplan check and its failing case (rows 86.2% full), starting-
       utilization check
   * - DR-23
     - minor
     - Every tied pin of a ring SRAM had a tie cell of its own, 765 in all.
     - Neighbouring pins of one value share a tie cell, at most eight within
       16 um, and those nets are kept from repair.
     - growth table (``make top-growth``), sign-off DRC and LVS
   * - DR-24
     - minor
     - The reset and ``scan_en`` trees split their loads unevenly, and timing
       repair rebuilt them: 1,499 cells on five nets.
     - The trees are built from the leaves up in full groups of eight, a
       partition pin counting twice for its diode, and their two lowest levels are
       kept from repair (1,076 cells). From release 3.0 the third level is kept
       too, built of ``sg13g2_buf_16`` (DR-49).
     - growth table, sign-off electrical checks (fanout, slew, load)
   * - DR-25
     - serious
     - Hold at the top was +0.030 ns, on ring SRAM write data whose early clock
       covered only 0.15 ns of the SRAM's 0.36 ns hold at the fast corner. The
       electrode-bus inputs followed at +0.047 ns.
     - The write clocks lead the fabric registers by 0.7 ns, and the bus's input
       port buffers are delay cells.
     - record 017, sign-off timing (+0.129 ns hold)
   * - DR-26
     - serious
     - On the rebuilt top, two clock trunks kept a Metal3 jog beside Metal4 straps
       through every reroute round, and the compliance report failed them.
     - Clock buffers move 1.5 um clear of the straps before global routing, later
       reroute rounds take the neighbouring nets along, and the stage stops after
       five rounds instead of passing a stray on.
     - compliance report of the routed top
   * - DR-27
     - minor
     - The commit spacing rule was checked with a large ``LEAD`` only.
     - Bench run ``lead_spacing`` with ``LEAD`` at 16, at the spacing and one clock
       closer, behind writes and stages, on all four channels.
     - ``lead_spacing``, and ``make test-bench-spacing``, which fails it with a
       table write counted as one clock
   * - DR-28
     - serious
     - After a fabric reset while ``smp_clk`` stood, ``STATUS`` read a ring level of
       475 and ring full for an empty, closed ring, from the sample side's stale
       read pointer. Found while reading top mutant 15.
     - The ring level and ring full read 0 while the ring is closed, as ring low
       already did.
     - bench check with the sample clock stopped through a fabric reset (record
       018)
   * - DR-29
     - minor
     - Four top mutants survived without a reason that a test could check.
     - Mutants 29 and 105 (envelope gate enable) and 31 (``time_zero`` without
       reset) are equivalent, with the reasons in record 018. Mutant 15 differs
       only while the ring is closed, which DR-28 now reads as 0.
     - record 018, mutant draw of the closing run; ``make prove-survivors``
       proves mutant 15 unable to change an output with ``smp_clk`` rising at most
       twice per ``fab_clk`` cycle (record 032)
   * - DR-30
     - minor
     - The partition declared ``test_mode`` unread, with a reason that said no
       logic needed it yet.
     - The reason states the present fact: the top bypasses the reset
       synchronizer in test mode, and every clock gate opens on ``scan_en``.
     - sign-off design check
   * - DR-31
     - minor
     - The bench, the floorplan check and the current-density check ran on open
       tools where the team's simulator and router serve.
     - They run on the team's tools. The drop analysis stays on the open tool,
       whose solver gives the worst rail current that sign-off gives, where the
       router's reads it at less than half.
     - ``tools/README.rst``, ``make bench``, the checks' failing cases

Review of release 1.0
---------------------

A review of release 1.0 read its sign-off reports, the hand-off flow and the
testbench's logs. Each finding below got a fix or a reason, with the run that
shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-32
     - serious
     - Sign-off's RTL comparison of the routed netlists left 169 compare points of
       the partition (the envelope products) and 44 of the top (the phase
       multiplier's partial products) to random simulation, and CI proved only the
       placed partition. A repair or an ECO in those cones could pass unseen.
     - ``make signoff`` proves every routed netlist against its RTL with the
       equivalence checker: the partition, the top with the partition compared at
       its pins, and release 1.1's ECO against the patched RTL. An undecided point
       fails.
     - ``equiv-routed-channel``, ``equiv-routed-top``, ``equiv-eco-top``, and
       ``test-equiv-routed``, which finds a swapped gate input in an envelope or
       phase-product cone at each level (record 022)
   * - DR-33
     - minor
     - The hand-off SPEF is extracted with the open tool, and the tools notes gave
       a reason but no failure of the team's router at that step.
     - No change. On ch-14 and top-24 the router's extraction reads 3.75% and
       1.47% more net capacitance than sign-off's, 6.9% a net at the median, and
       0.089 ns less partition setup slack, where the open tool's file equals
       sign-off's.
     - ``tools/README.rst``, record 022
   * - DR-34
     - minor
     - ``restart`` counted 18,894 sample clocks in the simulator and 18,882 in
       Verilator, with no stated cause, which could hide a testbench race.
     - No race. The two simulators draw different random streams from one seed,
       and the run takes eight reset delays from it, so its ring-open polls land
       in other rounds. With the delays fixed both count 18,894, clock for clock.
     - ``make bench`` and ``make bench-verilator`` (12 of 12 pass), record 022

Review of the release 2.0 plan
------------------------------

The plan for release 2.0 (spare cells at both levels, the revision bits and the
flow abstract's strips) was reviewed before its first script. Each finding below
got a fix, with the check that shows it. The figures are from the runs that record
024 names.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-35
     - serious
     - Spare scan flops left off the chains stop the scan-chain script and the
       floorplan check on "scan flops on no chain", and a release 2.1 register on
       such a flop would need a chain broken and ``SCE`` rewired in metal.
     - Each spare flop is clocked from a leaf of its region's clock, reset by its
       domain's reset, has ``SCE`` on ``scan_en`` and is stitched into the chain
       of the nearest register of its clock, with only D tied.
     - The scan shift simulation through every chain at both levels
       (``make gate-checks``), the floorplan check's chain report, and the spare-cell
       check, which fails a spare flop off its chain, off a clock leaf, reset or
       ``scan_en``
   * - DR-36
     - serious
     - The top's reset and ``scan_en`` trees are built in full groups of eight, so
       a register on a spare flop would find no free load, and a metal change can
       add no repair buffer.
     - The spares stage runs before the placement stage that builds the trees, so
       the trees count the spare flops as loads.
     - Sign-off electrical at both levels; the spare-cell check lists each spare
       flop's clock, reset and ``scan_en`` drivers
   * - DR-37
     - serious
     - Clusters kept out of the ring band would leave ring registers about 700 um
       from any spare, four fifths of the band beyond the 140 um reach.
     - The cover takes every row place, the band included, and the band holds a row
       of clusters in its middle rows.
     - The spare-cell check's distance over every logic cell: worst 137.4 um in
       the partition and 135.1 um at the top
   * - DR-38
     - serious
     - 3% of the top's cell area would take the placed figure from 58.3% to about
       60.2%, over its 60% bound.
     - 1% to 2% at both levels, from the fewest clusters that cover the rows, and
       the spares count in the placed figure.
     - The floorplan check on the placed top (59.4% against 60.0%, with
       376,495 um2 over 633,341 um2) and the spare-cell check's area (1.61% and
       1.70%)
   * - DR-39
     - serious
     - The top's tie repair replaces a revision bit's tie by a copy beside its load
       and leaves the partner wherever placement puts it, so a bit change is no
       longer a jog between neighbours.
     - The revision cells and the bits' nets are kept from tie repair and every
       other repair, and each pair is placed abutted and fixed over its load after
       the repairs.
     - The spare-cell check fails a pair whose cells are apart or not fixed, and a
       bit with more than one driver or none; ``test-check-spares`` plants each
   * - DR-40
     - minor
     - Two shared ties a cluster would drive 13 inputs each, over the fanout limit
       of 8, and one tie an input would take 25 partition clusters over the budget.
     - Three ties a cluster, two low and one high, of eight loads at most, with the
       tie nets kept from repair.
     - Sign-off electrical at both levels; the spare-cell check fails a tie over
       eight loads (the most is 8 at both levels)
   * - DR-41
     - minor
     - The plan named 0.24 um the Metal5 minimum spacing, which is 0.21 um, so a
       flow abstract cut to the minimum kept release 1.0's 900 meetings.
     - The flow abstract keeps its edges 0.34 um from each reserved track's centre,
       from the same procedure as the hand-off abstract.
     - ``own-flow-abstract`` in ``make signoff`` (no meeting) and
       ``test-own-flow-abstract``, which fails release 1.0's strips on 900
       meetings

Review of the release 2.1 plan
------------------------------

The plan for release 2.1 (the ring-low event and minor revision 0x01 in metal, from
release 2.0's spares) was reviewed before its first script. Each finding below got
a fix, with the check that shows it. The figures are from the runs that record 025
names.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-42
     - serious
     - With release 2.1's ``ahb_slave.sv`` at the head, the base-layer build
       synthesizes the event register and ``ID[0]`` = 1, so the rebuilt release 2.0
       layout and the ``[frozen]`` start move off release 2.0's (DEF md5 1780a88e),
       and the base level's sign-off compares a 2.0 netlist with 2.1 RTL.
     - The head keeps release 2.0's RTL, testbench and model. Release 2.1's changes
       are patches under ``eco/`` that ``make eco-src`` applies with no fuzz to a
       copy, which the ``dds_top_eco`` configuration reads. ``rtl/`` is locked
       whole at release 2.0.
     - ``signoff lock``, the rebuilt top's DEF equal to release 2.0's, and
       SIGNOFF PASS of ``dds_top`` and ``dds_top_eco``
   * - DR-43
     - serious
     - The flag reaches its ``IRQ_STATUS[5]`` and interrupt loads over Metal5. An
       incremental route rips up every net whose pins change, so Metal5 and Via4
       change and the seven-mask bound fails.
     - No wire is ripped up. A departing load loses its via and the dead branch
       below Metal5, and the rest stays as a stub. The router adds wire to the
       patch's nets on Metal2 to Metal4 in a copy in which every other wire is
       fixed, and that wire is taken back by name. The patch names the 16 nets
       before layout.
     - ``[frozen]`` with Via4 to TopMetal2 held and 15 nets rerouted against a bound
       of 16, the mask comparison, and ``make eco-wires`` with its failing cases
       (``make test-eco-wires``)
   * - DR-44
     - serious
     - Moving bit 0's net from its tie-low to its tie-high cell leaves the tie-low
       with no connected pin, so the written netlist leaves it out and
       ``cells_removed`` reads 1.
     - Bit 0's net and the tie-high's one-pin net swap cells, so neither cell is
       left unconnected.
     - ``[frozen]`` cells added and removed 0, and the revision-bit list showing bit
       0 on its tie-high cell
   * - DR-45
     - minor
     - The spare-cell check fails every spare input moved off its tie on the 2.1
       layout.
     - The check takes the patch's list of used spares and holds them to the rules
       of logic cells. A used gate may keep an input on a tie of its own cluster as
       a constant of its new function.
     - ``make check-spares-eco`` on the 2.1 layout, and the 13 metal cases of
       ``make test-check-spares``
   * - DR-46
     - minor
     - The flow keeps every spare cell and tie net from change, and the database
       refuses to connect or disconnect their pins.
     - Only the cells and nets that a move touches lose the flag, while the move is
       made, and get it back at once. The load stage gives every cell and net the
       flag that release 2.0 gave it.
     - The edit stage's log (``keep flag off`` and ``keep flag on`` lines) and the
       spare-cell check

Review of the release 3.0 plan
------------------------------

The plan for release 3.0 (base layer 3 closed for a 150 MHz grade, with the same
die signed off at 135 MHz) was reviewed before its first change, with the trial
at 6.667 ns of record 027, the head's figures, the testbench and the timeline.
Each finding below got a fix in the plan. The last column names the test and the
runs that cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-47
     - serious
     - A register between the ring's fetch and the phase multiplier keeps each
       read counted in the prefetch queue for six edges against its six entries,
       so at most six reads issue in seven clocks: 857 dispatches per 1,000
       clocks against the 1,000 that the top's limits ask. A seventh entry
       restores the rate but takes about 13,400 um2, 2.1 points of free area on
       a top placed at 59.6% against its 60% bound. Any change of the top's RTL
       also breaks the proof against release 2.1, which compares release 2.1
       with the head.
     - The fetch registers are sized or buffered at the macro pins and the
       multiplier's first stage is placed towards the ring. The register is only
       a fallback, taken with the seventh entry and with its room shown. The
       proof against release 2.1 takes base layer 3's source from its commit, as
       it takes release 2.1's.
     - The bench ``workload`` run's dispatch rate (``bench_dispatch_per_kclk``)
       at 7.407 and 6.667 ns, the floorplan check's placed utilization of the
       top, and ``make equiv-release-2-1`` on the grade's head: 1,000 per
       1,000 clocks in ch-33 and top-42 (6.667 ns) and ch-34 and top-43
       (7.407 ns); no register added, and the top placed at 59.8%, under the
       plan's 60.0% (the first cut placed 60.1%); the proof passes in the run
       of ch-33 to top-43 (records 030 and 031)
   * - DR-48
     - serious
     - The trial's launches 0.11 to 0.21 ns after their captures compare a
       late-derated launch with an early-derated capture. Two registers that
       both sit at 1.30 ns midway report 1.365 and 1.235 ns, so balancing the
       tree wins at most about 0.08 ns, and the commit group reaches about
       +0.23 ns at global route and +0.05 ns at sign-off. An aim of no launch
       more than 0.05 ns late in those figures cannot be met by any tree.
     - Tree aims are stated midway between early and late or after pessimism
       removal. The main work is the logic: a copy of the commit strobe beside
       each accumulator on its own clock leaf, and the products rebalanced
       between their stages.
     - The run record of the grade's first global route (``make trial``): the
       midway spread of the partition's registers, and the worst groups before
       and after each fix: record 028 (trial-b, trial-g, trial-h); record 031
       for the release's layout (0.143 ns at global route, 9 of the 18 worst
       register paths launching after their capture by at most 0.040 ns)
   * - DR-49
     - serious
     - The ``shift`` recovery bound from ``fab_rst_n`` through the test-mode
       bypass into the ring's read-side resets is repaired by no layout stage
       and judged by no aim. It read -0.148 ns (TNS -8.26 ns) in trial-135 and
       +0.637 ns in trial-150, set by placement alone. One layout serves both
       grades and the bound does not follow the period, so a miss fails both
       grades together.
     - ``shift`` is met at global route, that bound included. The flow repairs
       it in ``shift``, or the bypassed reset gets a designed, buffered route.
     - The global-route report of ``shift`` at both levels (``make trial``), and
       sign-off timing in ``shift`` at both grades (``dds_top`` and
       ``dds_top_150``): +1.092 ns in ``shift_150`` at global route (trial-l),
       and recovery in ``shift`` +1.071 ns in top-42 and top-43 (record 031).
       Placement alone did not hold it: trial-j read -0.014 ns, where repair
       had strung fourteen small buffers into the reset tree's third level,
       which is now built of ``sg13g2_buf_16`` and kept from repair
   * - DR-50
     - minor
     - An aim of +0.30 ns at global route, less the 0.18 ns that release 2.0's
       partition lost to sign-off, leaves the partition about +0.12 ns. The flat
       check's worst path lies inside a partition copy, 0.08 to 0.11 ns below
       the partition's own figure, so the flat check would read +0.01 to
       +0.04 ns against the aim of +0.05 ns.
     - The aim at global route is +0.35 ns in the partition, and the flat
       estimate over both levels' global-route netlists must reach +0.30 ns.
     - The flat estimate at global route (``make trial``), and the flat timing
       check at sign-off with both grades' constraints
       (``make own-flat-timing``): +0.319 ns at global route in trial-l, and
       +0.369 ns (150 MHz) and +0.687 ns (135 MHz) on the routed layouts of
       ch-33 and top-42 (record 031); the first cut read +0.189 ns at global
       route, inside each partition copy (record 030)
   * - DR-51
     - minor
     - The ring's read clocks arrive 0.49 ns before the top's sample registers,
       not the partition's 0.7 to 0.9 ns. With their branch left as it is and the
       sample registers aimed about 0.3 ns earlier, about 0.2 ns of advance
       remains, and each of the 27 read-port address and enable inputs needs
       about 0.3 ns more hold delay.
     - The ring keeps its own advance of about 0.5 ns before the top's sample
       registers, and its branch moves with their aim. The hold cells of the SRAM
       inputs count inside the aim of fewer than 100 hold cells at the top.
     - The SRAM advance table of each run record, the top's hold-cell count in
       the report of ``make trial``, and sign-off hold at the fast corner at both
       grades: record 031 (the ring's reads 0.50 to 0.53 ns, the partition's
       0.79 to 0.80 ns, the partition's branch now trimmed at the tree stage), 19
       hold cells at global route in trial-l and 25 in the routed top, and hold
       met at the fast corner in top-42 and top-43 (+0.056 ns); record 029 for
       the first cut
   * - DR-52
     - minor
     - ``smp_clk`` stands through a fabric reset, and ``fab_clk`` then stands while
       ``smp_clk`` rises five times or more. The ring reopens reading level 511 and
       full for one fabric cycle (a bounded check of the ring and reset logic,
       counterexample at step 57; none through 61 steps with up to four rises).
     - The sample side's flag reaches the fabric side through three flops and
       one more register, as the read pointer does through its synchronizer and
       ``rd_ptr_fab``, so ``ring_open`` never shows ahead of the cleared pointer,
       whichever clocks stood and in whatever order (*Trestle-DDS plan*, "Resets").
     - bench ``ring_reopen`` (behind ``reset_cross``): both clocks stopped in turn
       with 1 to 12 rises of ``smp_clk``, every ``STATUS`` read checked for level
       and full, failing on release 4.0's RTL from 6 rises on (record 035)
   * - DR-53
     - minor
     - The plan leaves the gates of the load-enable banks to synthesis. Synthesis
       gates no register whose clear comes from another register, and every
       sample-domain register of the top and the fabric mirrors are cleared
       through a reset synchronizer, so the top's largest banks (the prefetch
       queue, pending times and dispatch words, 1,312 flops) get none.
     - The clock-gating trial gates those banks in RTL through the ``clock_gate``
       wrapper, with their whole enables, and leaves the partition and the top's
       fabric slave to synthesis.
     - ``make trial-gating`` and ``make trial-gating-checks`` (the trial's targets, gone since its gates became source), record 032

Review of the release 4.0 plan
------------------------------

The plan for base layer 4 and release 4.0 (release 3.0's function and die at both
grades, with clock gates on the load-enable banks) was reviewed with the
clock-gating trial of record 032, the released specification, the configurations,
the limits and the RTL. The power limits, the utilization, the cell ceilings, the
skew, the enable timing and the enables of the RTL's gates were found consistent.
Two serious faults and four minor ones were shown, and each got a fix in the plan.
A lesser difference, a split of the top's tree buffers by cell name (605 buffers,
9.5 mW) against the record's split by function (639 buffers, 10.4 mW) with equal
totals, is settled in the plan, which compares against the record's classes. The
last column names the test and the runs that cover each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-54
     - serious
     - The plan aims the gated sample branches first and the top's sample
       registers after them, within 30 ps. That is trial-p's order, and trial-p
       left the sample registers 99 ps after the partitions' launch figure with
       53 hold cells, where trial-q without gates read 19 ps and 32. It repeats
       the cost of R-12, and ``smp_data`` loses the same 0.1 ns.
     - With every branch and chain in, the tree stage measures each sample
       branch, free and gated, against the partitions' launch figure and trims it
       with a last step of at most 40 ps. It measures again after any chain joins
       the climb net and after hold repair, and fails where a branch ends more
       than 30 ps off. The run record lists every branch.
     - The top's tree-stage report of every branch against the aim, the top's
       hold-cell count, and sign-off hold and ``smp_data`` output setup at both
       grades: trial-r1 to trial-v before detailed routing (record 033), where
       trial-r1 and trial-u1 failed the stage as they must; top-49 and top-50
       (record 034), every branch within 20 ps, hold +0.072 ns, ``smp_data``
       +0.694 and +1.413 ns. The top's 161 hold cells miss the aim of 100.
   * - DR-55
     - serious
     - The flat check's worst path is a partition path inside a copy, 0.13 ns
       below the partition's own figure in trial-p (+0.214 against +0.344 ns) and
       0.11 ns in release 3.0 (+0.369 against +0.479 ns). A partition at its
       +0.35 ns aim at global route then gives about +0.22 ns flat, and one at
       +0.05 ns at sign-off about -0.08 ns flat, which fails.
     - A partition change is judged by the flat reading of its paths. The
       partition's own aims are +0.43 ns at global route and +0.18 ns at
       sign-off.
     - The flat estimate at global route (``make trial``) and the flat timing
       check at sign-off at both grades: trial-r1 and trial-s (partition +0.722
       and +0.676 ns at global route, record 033); the flat check on the
       layouts of ch-39 and top-49, +0.441 ns at 150 MHz, whose worst path is
       now the top's own (record 034)
   * - DR-56
     - minor
     - Among the 20 worst partition paths no launch was to come after its
       capture. Release 3.0 missed that aim (9 of 18, by up to 0.040 ns), and
       trial-p missed it by 0.18 ns in the envelope product, launched from a
       ``sg13g2_buf_2`` leaf at 1.53 ns and captured from a ``sg13g2_buf_8``
       leaf at 1.35 ns, both behind the envelope's gate. No step of the plan
       dealt with it.
     - The tree stage gives the leaves under each gate the drive of the free
       leaves that their paths meet. The run record lists the 20 worst paths
       with both leaves.
     - The partition's path reports at global route and at sign-off, and the
       spread figure of each run record: trial-r1, trial-s and trial-u (record
       033) and ch-39 (record 034), spread 0.146 ns; 4 of the 18 register paths
       among the 20 worst still launch after their capture, by up to 0.022 ns
   * - DR-57
     - minor
     - The plan said that the release wins back the trial's trunks. Its own rule
       makes every gate's input net a trunk, and the 173 partition gates, each
       with buffers behind it, already exceed release 3.0's 117 trunks.
     - The trunks are a recorded cost. Each level's count is given against
       release 3.0's 117 and 171, and the compliance check passes on both routed
       layouts.
     - The compliance check on both routed layouts and the trunk counts in the
       release record: 234 and 305 trunks, compliant at both levels (record
       034)
   * - DR-58
     - minor
     - A gate's clock passes when ``GATE`` or ``SCE`` is high, and ``SCE`` is on
       ``scan_en``, while the ungated source holds its bank whenever the load
       enable is low. With ``scan_en`` free, the proof of the gated RTL against
       its source fails on a correct design.
     - The proof holds ``scan_en`` at 0 and takes the library's gates as
       enables.
     - The proof of the gated RTL against its source commit, and its failing
       cases (a gate whose enable lacks one term among them): ``make
       equiv-gating`` and ``make test-equiv-gating`` (record 034)
   * - DR-59
     - minor
     - ``sg13g2_slgcp_1`` is the kit's only gate and is kept from resizing.
       Driving about eight flops and their wire (39 fF) it takes about 0.33 ns,
       with a 0.26 ns edge, at the slow corner, so a gate on a whole bank needs
       buffers behind it, and those make its output a trunk.
     - The comparison of gate sizes counts the gate's own delay and slew and the
       trunks that the buffers behind it make.
     - The record's comparison at global route (``make trial-bank-gates``
       against the released flow) and clock slew at sign-off: trial-r7 against
       trial-u (record 033), which kept whole-bank gates; the clock checks of
       top-49, after a gate that drove its flops itself gave them 295.5 ps at
       the typical corner (record 034)

Faults of the resets found after release 4.0
---------------------------------------------

A reading of release 4.0's RTL against the interface, with one domain reset alone
and either clock standing, showed four faults of one family. Each structure that
crosses between the clocks had a half that acted on the other half's stale or
cleared state before that half was flushed too, and the envelope SRAM's inputs were
cleared between clock edges. Each fault got a fix in the RTL and a directed test
that fails on release 4.0's RTL at both periods.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-60
     - serious
     - ``smp_rst_n`` alone, both clocks running. The sample flush clears ``req`` and
       the snapshot between edges, and with the acknowledgement's synchronizer
       cleared too the snapshot's gate stays open. A toggle already in flight
       lands a snapshot that is being cleared, and ``IRQ_STATUS`` bits 2 to 4 are
       set with no count changed.
     - The snapshot has no reset. The sample side takes a snapshot only while it
       sees the fabric side's flag, and the acknowledgement's synchronizer resets
       to 1 against ``req``'s 0, so that a reset can only close the gate.
     - bench ``sample_reset_counts`` (behind ``smp_reset``): the reset placed in
       the cycle before a snapshot lands, for each kind of count (record 035)
   * - DR-61
     - serious
     - ``fab_rst_n`` alone while ``smp_clk`` stands. The fabric half lands the
       sample half's last snapshot again, and when ``smp_clk`` runs the sample
       flush makes it land a snapshot of zeros. The mirrors go back to 0 for
       three cycles and ``IRQ_STATUS`` bits 2 and 4 are set again.
     - The fabric side lands a snapshot only while it sees the sample side's
       flag, so the mirrors read 0 until the first snapshot taken with both sides
       open.
     - bench ``fabric_reset_mirrors`` (behind ``fab_reset``), four rounds at
       different stops of the handshake (record 035)
   * - DR-62
     - minor
     - ``fab_rst_n`` alone while ``smp_clk`` stands, after a completed ``LEAD``
       write. The fabric flush clears ``req`` while the sample side's ``ack``
       keeps 1, so ``lead_busy`` reads 1 for as long as ``smp_clk`` stands. A
       fabric reset just after a write could also change the value that the
       sample side was taking.
     - ``lead_busy`` counts the acknowledgement only while the fabric side sees the
       sample side's flag, the sample side takes a value only while it sees the
       fabric side's, and the value crosses from a copy in the handshake that no
       reset clears.
     - bench ``lead_reset`` (behind ``fab_reset``), after one and after three
       writes (record 035)
   * - DR-63
     - serious
     - ``smp_rst_n`` falls inside the envelope SRAM's setup or hold window while a
       channel drains ``ENV_WRITE`` words. The port registers, the queue and the
       positions are cleared at once, so a write can land at an address made of
       old and cleared bits, in an entry that software loaded earlier.
     - The table's port registers, the registers that feed them directly and the
       update strobes that drive the engine take a copy of the channel's reset
       through two flops, which asserts and releases on edges. The queue's entries
       and the write data have no reset. The plan's rule that a partition never
       synchronizes its own reset still holds for every other register. The
       partition's pins are release 1.0's, so the copy is made inside it, and it
       is released long before an update word can reach the engine.
     - bench ``table_reset`` (behind ``envelope``) and the project's own probe that
       every input of each table SRAM changes only in the first 50 ps after a
       rising ``smp_clk`` edge, with ``smp_rst_n`` falling between edges while
       writes drain (record 035)

