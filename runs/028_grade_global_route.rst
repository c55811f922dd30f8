028 The 150 MHz grade at global route
=====================================

The grade is built with the 150 MHz constraints (``smp_clk`` 6.667 ns, setup
uncertainty 0.200 ns, partition port budgets 4.000 ns) and judged at global
route before anything is routed in detail, as DR-48 and DR-50 ask. ``make
trial`` now builds both levels of the grade through global route, with the top on
the partition's views from its global route, and adds the flat check on both
levels' global-route netlists to the skew estimate. Every figure here is an
estimate from global routes.

Three runs frame the work. trial-b is ``make trial`` on 390429b, base layer 3's
RTL and flow under the grade's constraints. trial-g is ``make trial`` on
3ecf4fd, the grade's RTL and flows before the last fix of the partition's tree,
and trial-h the same on 1d56f55, the commit whose layouts were signed off (record 030),
both on three threads. The steps between were judged in trials of working
copies, which were not committed as such.

Slack at global route
---------------------

Setup at the slow corner in ``func_150`` and ``shift_150``, worst hold at the
fast corner, in ns (``build/trial/reports/summary.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim
     - trial-b
     - trial-g
     - trial-h
   * - partition ``func_150``
     - +0.35
     - +0.192 (recovery from ``rst_n``); ``smp_clk`` +0.391
     - +0.677
     - +0.464 (FIFO read into ``stage_phase``); recovery +0.714
   * - partition ``shift_150``
     - met
     - +17.565
     - +17.402
     - +17.375
   * - top ``func_150``
     - +0.30
     - +0.446 (``smp_data[28]`` to its pin)
     - +0.555
     - +0.578 (``LEAD`` copy into the timeline)
   * - top ``shift_150``
     - met
     - +0.316 (``fab_rst_n`` recovery bound)
     - +0.980
     - +1.014
   * - flat estimate, ``smp_clk`` setup
     - +0.30
     - +0.273
     - +0.339
     - +0.189 (inside a partition copy)
   * - hold, partition and top
     - met
     - +0.100, +0.110
     - +0.100, +0.099
     - +0.100, +0.111
   * - hold cells at the top
     - under 100
     - 305 (248 buffers, 57 delay cells)
     - 48 (34 buffers, 14 delay cells)
     - 49 (31 buffers, 18 delay cells)
   * - sample-clock skew, slow (late max less early min)
     - 0.55
     - 0.553
     - 0.523
     - 0.426

trial-h misses one aim: the flat estimate reads +0.189 ns, on the FIFO read into
``u_update_apply.stage_phase[1]`` inside each partition copy, which the partition
alone reads at +0.503 ns. The estimate times the copy's clock through the top's
tree with the derates on both, and its parasitics are estimates twice over. The
flat check on the routed layouts of record 030 reads +0.300 ns on the same
group, so we went on to detailed routing.

Trial-b differs from record 027's trial-150 (+0.154 in the partition, +0.120 at
the top) although both are base layer 3's RTL at 6.667 ns. The partition's port
budgets fell from 4.444 to 4.000 ns, which moved its recovery from the reset port
to the top of the list. We did not separate what else moved the groups.

Worst groups and what changed them
----------------------------------

In trial-b the partition's ``smp_clk`` groups were the products E8 (+0.391),
E5 (+0.395), the commit into the phase accumulator (+0.407) and E3 (+0.417), with
the recovery from ``rst_n`` below them all at +0.192. Each fix below was first
judged alone.

- **Reset tree.** Repair had buffered ``rst_n`` eleven levels deep to 2,000
  flops. The partition's clock-tree stage now builds it like a clock tree,
  eight loads to a buffer, grouped by place, no group across an SRAM, and keeps
  it from repair. Recovery went from +0.192 to +0.704 on base layer 3's RTL.
- **Partition tree.** The stage estimated the clock before the routing layers
  were set, so its arrivals came out 0.15 ns later and half as spread as at
  global route, and it balanced on that picture. It now sets the layers first,
  moves tree loads that sit across an SRAM from their driver to a net on their
  own side, and sizes each branch buffer so that its registers meet the register
  mean, with the launches of the 40 worst paths 25 ps early. On base layer 3's
  RTL the spread went from 0.159 to 0.141 ns and the gated branches from +0.022,
  +0.004 and +0.053 ns after the ungated mean to within 0.020 ns of it, while
  setup moved from +0.391 to +0.187 on a data path with repair's long-wire
  buffers (FIFO read into ``count_late``, its clocks 0.018 ns apart).
- **Commit copy.** With the strobe copied beside each accumulator (7971952),
  the commit group went from +0.417 and +0.407 to +0.709 and +0.375 on
  390429b's flow, and to +0.488 and +0.545 on the flow of fdde1c2. The copy's
  own input, the head decision, then ran a long wire (+0.622 and +0.127).
- **Products.** After the copy, E5 read +0.165 and E8 +0.189 and +0.256 on
  390429b's flow, under the aim, while E3 read +0.379. E8 and E5 were
  rebalanced (c6945b8) and E3 left alone. At fdde1c2's flow with both changes
  the commit group read +0.743 and +0.732, E8 +1.262 and +0.970, E5 +0.747 and
  +1.043, E3 +0.736, and the worst partition group +0.677.
- **Top.** The top's tree is aimed at the partitions' launch registers (record
  029). Setup repair at global route now works against 0.2 ns more uncertainty
  and a ``fab_rst_n`` bound of 9.5 ns, and runs again after the last
  ``repair_design``, which had cost up to 0.3 ns. The ring's read-data registers
  are double-strength flops. The worst group moved from ``smp_data`` (+0.446) to
  the timeline's read select (+0.546) and, in trial-g, the ring fetch into the
  phase multiplier (+0.555).

A region for the phase multiplier's first stage towards the ring was tried
three ways and is not kept: a strip across the spine failed global route twice
with congestion, and a box holding only the product registers took the fetch
group to +0.378 and the flat estimate to +0.114. The fetch path is now set by
the depth of its digit products, not by wire.

Spread in the partition
-----------------------

Midway between early and late arrival, at the slow corner, from the partition's
clock-spread report at global route (``dds_channel/groute/clock_spread.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim
     - base layer 3's flow on its RTL
     - the grade's flow on base layer 3's RTL
     - trial-g
     - trial-h
   * - spread over all registers
     - 0.20
     - 0.159
     - 0.141
     - 0.314
     - 0.206
   * - gated branches against the ungated mean
     - equal
     - +0.022, +0.004, +0.053
     - -0.001, -0.020, +0.009
     - +0.048, -0.014, +0.056
     - +0.051, -0.014, +0.059
   * - worst paths with the launch after the capture
     - none of 20
     - 12 (to +0.056)
     - 7 (to +0.019)
     - 20 (to +0.058)
     - 17 (to +0.078)
   * - SRAM advance, envelope and FIFO reads
     - 0.7 to 0.9
     - not measured
     - 0.778, 0.792, 0.789
     - 0.643, 0.656, 0.696
     - 0.736, 0.740, 0.738

In trial-g the spread was over its aim again. Its latest registers were the
FIFO's buffer and read-data registers on three leaves at 1.378 to 1.384 ns, 0.18
ns after the mean, the leaf that record 027 found late. The stage moves a tree
load that sits across an SRAM from its driver to a net on its own side, and it
took the nearest net at the same depth from the root. The tree is six buffers
deep in some branches and seven in others, so four leaf buffers between the FIFO
SRAMs were hung from nets that were themselves leaves and gained a whole leaf
stage. The move now takes a net with as many buffer levels above the registers
(1d56f55), and in trial-h those leaves lie at 1.25 to 1.28 ns. The same commit
drops the middle buffer of the SRAM branch, which brings the SRAM advance into
its range.

trial-h still misses two of the partition's aims. The spread of 0.206 ns is set
by the envelope's gated leaves on ``buf_2`` buffers (1.28 ns) and an early
``buf_16`` leaf (1.08 ns). Making the tree's 72 ``buf_2`` buffers ``buf_4``
gave 0.201 ns but cost 0.18 ns of setup, and was taken out. Among the 20 worst
paths 17 launch after their capture, by at most 0.078 ns midway: the stage's
second pass takes its 40 paths from placement, and the FIFO read paths that
are worst at global route were not among them. With the last fix, setup at
global route fell from +0.707 to +0.481 ns in a trial of the partition alone,
because the first sizing step of the global-route repair was taken back there
and the FIFO read group was left as placed. It stays over the aim.

Costs
-----

In trial-h the partition has 18,689 cells at global route (292,879 um2, 56.7%
placed against the bound of 62%), against 17,751 (281,285 um2, 55.7%) in
trial-b. The rebalanced products cost about 4% of its cell area. The top has
21,991 cells (400,863 um2, 60.0% placed against its bound of 60%, which the
floorplan check passes). The clock-tree stages take longer: about
50 s more in the partition and 75 s more at the top, where the branches are
measured on global routes after every change.

Not run
-------

Nothing here was routed in detail or extracted. The sign-off of the same layouts
is in record 030.
