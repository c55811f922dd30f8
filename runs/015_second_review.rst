015 Second review: resets, envelope, spacing and the rebuilt levels
====================================================================

A second review of the plan sent six cases (DR-15 to DR-20 in the review
table). Each became a bench run, a probe, a proof or a layout check and was run
on the design at d928e91 before anything changed.

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - At d928e91
     - Outcome
   * - DR-15, restart overtaking a word in flight
     - bench ``restart_flight``, probe on ``time_zero``
     - pass
     - already handled by the 8-cycle wait
   * - DR-16, envelope from a stale pre-read
     - bench ``env_stage``
     - 20 sample misses, the envelope started from 0
     - fixed in ``envelope``
   * - DR-17, crossed resets clearing running logic
     - bench ``reset_cross``, probes on both flush nets
     - 18 probe failures, for example ``sample-side flush fell 0.050 ns after an
       smp_clk edge, smp_rst_n high``
     - fixed in ``dds_top`` and ``event_ring``
   * - DR-18, fabric reset with fetched events
     - bench ``restart_flight``
     - pass
     - already handled, and the timeline's counters moved to the sample reset
   * - DR-19, commit spacing behind table writes
     - bench ``env_stage``, 15 spacing cases
     - the old rule let a commit behind 100 writes apply about 92 cycles late
     - rule rewritten from the RTL
   * - DR-20, partition clock nets as leaves
     - compliance report with the new definition
     - 3 segments below Metal4 on the nets into ``u_chan2`` and ``u_chan3``
     - fixed in the flow and the check (012)

Reset crossings
---------------

Each crossed reset is now caught at once by a ``reset_sync`` (the seen nets),
so that it is kept while a clock is stopped, and reaches the running logic
through a ``sync_2ff`` on an edge (the flush nets). Each side of the ring has an
open flag, cleared at once by either reset and raised two edges after its flush,
and the pointers and both flags cross through three flops (``sync_3ff``). The
bench's own bound on ``ring_open`` moved from 4 + 4 to 6 + 6 cycles. The change
added 100 cells and about 2,200 um2 of registers to the top.

A fabric reset then held the stray-sync counter cleared for four cycles after
its release, so a sync edge in that window was lost (``restart_flight``:
``stray syncs: read 1, expected 4``). The register map already said that the
sample-domain counters survive a fabric reset, so ``DISPATCHED`` and the
timeline errors moved to the sample reset alone.

Partition timing
----------------

The partition rebuilt with the envelope fix read -0.004 ns at the slow corner
in the flow's final report, on a path from the head decision into the
apply-now counter. Moving the counters one clock behind the commit gave -0.290
ns on the 56 load enables of the stage payload, which the head decision drove
as well. The payload's readers take it only under a strobe, and the head word
changes only after a pop, so it now loads every clock.

.. list-table::
   :header-rows: 1

   * - Partition build
     - Slow setup (flow)
     - Fast hold (flow)
     - Cells
   * - envelope fix
     - -0.004
     - +0.075
     - 17,445
   * - counters one clock late
     - -0.290
     - +0.075
     - 17,268
   * - payload loads every clock (de5271b)
     - +0.432
     - +0.086
     - 17,035
   * - clusters at most 60 um (30c677a)
     - +0.137
     - +0.088
     - 17,115

A whole sign-off run of the third build failed its clocks group on one pin,
``slew/func/typ_1p20V_25C: 259.92 ps (at most 150),
u_update_fifo.buffer[3][3]$_DFFE_PN0P_/CLK``. The tree builder had put that
register into a leaf cluster whose buffer stood 170 um away. With the clusters
held to 60 um across, sign-off's clocks group passes (10 of 10 items).

Trunks below Metal4
-------------------

The same build had one 1.26 um Metal3 piece on ``clknet_leaf_0_smp_clk`` at
(392.56, 156.98) um, on a trunk that drives a tone's clock gate. It is the far
half of a 2.6 um jog that ends on the gate's clock pin, which the router wrote
as two shapes. Both the flow's reroute step and the compliance report now judge
touching pieces of one layer as one run, so the jog counts as pin access, and
the partition's flow routes any real stray again as the top's does. The planted
faults of ``make test-own-compliance`` still fail.

Top outline
-----------

On the first spine (423.36 um) the top with the reset crossings started at
58.0% (16,507 cells, 343,462 um2 over 591,763 um2 of rows), just past the band of
4 points around 54%. The plan's outline at RTL freeze already allowed one more
15.12 um step, so the spine is now 438.48 um and the die 2100.00 x 1980.72 um,
which meets the die-area goal of 4,159,512 um2 exactly. The top then starts at
55.1% and places at 59.4%, which stays open in the floorplan check.

Sign-off
--------

Before the spine was raised, whole runs without ``--record`` read the rebuilt
partition (ch-12) and top (top-17). Every check passed except the record, whose
wire length and slack had moved past their tolerance from ch-11 and top-13, and
at the top the partition's verdict, which was that of ch-12. ``make signoff
RECORD=1`` then rebuilt both levels and gave SIGNOFF PASS at each (ch-13 and
top-19), and its own checks ran on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - ch-11 / top-13
     - ch-13 / top-19
   * - partition setup, func slow (ns)
     - +0.176
     - +0.227
   * - partition hold, fast (ns)
     - +0.075
     - +0.085
   * - top setup, func / shift slow (ns)
     - +0.453 / +0.142
     - +0.621 / +1.256
   * - top hold, fast (ns)
     - +0.096
     - +0.030
   * - flat ``smp_clk`` setup / hold (ns)
     - +0.070 / +0.084
     - +0.138 / +0.109
   * - skew over every sample-domain register (ns)
     - 0.505
     - 0.331
   * - current density, worst at the top
     - 1.04 times the limit
     - 53%
   * - IR drop, partition / top (estimate at the top)
     - 0.054% / 0.28%
     - 0.054% / 0.22%
   * - power, workload, typical
     - 18.0 mW a partition, 102.3 mW
     - 17.9 mW a partition, 102.3 mW
   * - mutants, top all / control, partition all / control
     - 28/30, 19/20, 29/30, 16/20
     - 27/30, 17/20, 29/30, 16/20
   * - top's own cells, routed
     - 22,344
     - 22,240

The top's worst hold is an AHB event register into a ring SRAM's write data at
the fast corner (+0.030 ns), which the flow's own report gave as +0.033 ns.
``make signoff`` also found two of the project's checks wanting. The skew
check's hand-made reports counted 2124 registers a partition, which the live
netlist no longer has (2126), so they now run against a stand-in netlist of
their own. The scan shift simulation passed its bad case with a tone's clock
gate SCE tied low, because random shift data kept the gate's functional enable
high. The chain report now traces every clock gate's SCE back to ``scan_en``,
which fails that case.

Not done
--------

- The bench's probes run in ``make bench`` and in CI, not in sign-off's bench or
  its mutants, which see only the ports.
- Top mutants 96 and 109 (pre-read tags stuck at 1) survived top-19's bench.
  A later ``env_stage`` case (bb99a53) plays one envelope while the next one's
  pre-read and a write to its third entry meet, on all four channels, and kills
  both: a mutant run on the same layout read 27 of 30 and 19 of 20. Mutants 15
  (a synchronizer's first flop without reset, overwritten before it is read),
  31 (``time_zero`` without reset, which lines up with ``now`` = 0 as a restart
  does), and 29 and 105 (the envelope's clock-gate enable) still survive, each
  without an effect at the ports.
- The spacing rule is exact for a start commit and up to 10 cycles loose for a
  plain commit behind an ``ENV`` stage. It holds only for words dispatched at
  least 5 cycles ahead of the earlier commit, which the bench does not check at
  the top with a small ``LEAD``.
