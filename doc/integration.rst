Trestle-DDS integration notes
=============================

Trestle-DDS is delivered as one hard block, ``dds_top``, of 2100.00 by 1980.72 um,
with its four channel partitions inside. It routes signals on Metal1 to Metal5 and
carries its supply on TopMetal1 and TopMetal2. Ports, registers and behaviour are
specified in *Trestle-DDS interface*, and the floorplan, clocking and power grid in
*Trestle-DDS plan*.

Figures below are those of release 2.0 and come from the layouts of the sign-off
runs ch-22 (partition) and top-31 (top), unless a row names another source. Both
were made by one ``make signoff RECORD=1`` on a clean checkout of 83593f5, and
both gave SIGNOFF PASS. The hand-off views of those layouts were made with ``make
handoff`` in the same checkout, and their SPEF files are identical to the sign-off
runs' own apart from the date line. Each manifest names the commit with one
uncommitted change, the sign-off's own record in ``runs/signoff.csv``. The top's
power and drop rest on the workload's activity at the typical corner, with each
partition given as its measured power, so they are estimates. A figure that was
not measured again on release 2.0 says so and names its release 1.0 run.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 2100.00 x 1980.72 um, origin at the lower-left corner
   * - orientation as delivered
     - R0, with AHB-Lite on the north edge and the samples on the south edge
   * - placement grid
     - the block's origin on a multiple of 1.68 um in y of the chip's reserved
       Metal5 grid, and on a multiple of 0.48 um in x, the pitch of the Metal2 and
       Metal4 pins
   * - other orientations
     - MX, MY and R180 keep the reserved tracks on the grid, because the height
       is 1,179 x 1.68 um. The pin edges then change sides, which the chip's
       floorplan must follow
   * - area
     - 4,159,512 um2, which the timing views give as the cell's area

Pins
----

Every signal pin is a 0.20 x 0.72 um rectangle on Metal2 or Metal4 at the north
and south edges, or 0.72 x 0.20 um on Metal3 at the east and west edges, with
its outer edge on the outline. The table gives the span of each bus's pin centres
along its edge. The hand-off abstract holds every pin's exact shape.

.. include:: integration_pins.inc

Clocks
------

The two clocks are asynchronous. The block builds its own trees from the pins,
so the chip brings each clock to its pin only. The insertion delay is the mean
clock arrival at the block's registers, midway between early and late, and the
skew is the largest distance of a port register's arrival from that mean, both
from sign-off run top-31 in ``func``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Mission, shift
     - Insertion delay (slow, typical, fast)
     - Skew at the port registers (slow, typical, fast)
   * - ``smp_clk``
     - south, Metal4, x = 1050.24 um
     - 135 MHz, 25 MHz
     - 2.111, 1.328, 0.900 ns
     - 0.052, 0.032, 0.017 ns over 69 registers
   * - ``fab_clk``
     - north, Metal4, x = 1050.24 um
     - 100 MHz, 25 MHz
     - 1.343, 0.876, 0.610 ns
     - 0.064, 0.053, 0.042 ns over 640 registers

Inside the block the sample clock's skew across the registers of the top and of
all four partitions, taken midway between early and late, is 0.450 ns at the slow
corner and 0.193 ns at the fast corner, within the specification's 0.7 ns (the
project's skew measure on top-31).

``smp_data`` and ``smp_sync`` are timed from the ``smp_clk`` pin, because the DAC
supplies that clock beside them, so no balanced tree may be added in front of
``smp_clk``. The AHB-Lite, electrode-bus and scan budgets count from the mean
register arrival, so the chip balances ``fab_clk`` to its insertion delay. In the
block's constraints each such budget names the register nearest the mean, with
its own early and late arrival. These are the figures that reproduce the block's
port slacks exactly (read-back below, layout of top-31):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Reference register
     - Early, late arrival
   * - ``fab_clk``
     - slow
     - ``u_ahb.lead[7]``
     - 1.274, 1.408 ns
   * - ``fab_clk``
     - fast
     - ``u_ahb.event2[13]``
     - 0.579, 0.640 ns
   * - ``smp_clk``
     - slow
     - ``u_snapshot.snap_now[40]``
     - 2.005, 2.216 ns
   * - ``smp_clk``
     - fast
     - ``u_timeline.pending_time[3][1][9]``
     - 0.855, 0.945 ns

Port budgets
------------

The budgets are the specification's. Every input is taken as driven by
``sg13g2_buf_4`` and every output as loaded with 20 fF. Minimum delays are zero.
Setup is signed off at the slow corner (1.08 V, 125 C) and hold at the fast corner
(1.32 V, -40 C), with 5% OCV. Setup uncertainty is 3% of the period: 0.3 ns on
``fab_clk``, and on ``smp_clk`` the grade's figure under "Speed grades" (0.222 ns
in releases 2.0 and 2.1). Hold uncertainty is 50 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
     - Counted from
   * - AHB-Lite, ``fab_rst_n``
     - ``fab_clk``
     - 5.0 ns
     - 5.0 ns
     - mean register arrival
   * - electrode bus
     - ``fab_clk``
     - 4.5 ns
     - 4.0 ns
     - mean register arrival
   * - ``smp_data``
     - ``smp_clk``
     -
     - 2.6 ns
     - the ``smp_clk`` pin
   * - ``smp_sync``
     - ``smp_clk``
     - 3.0 ns
     -
     - the ``smp_clk`` pin
   * - ``scan_in``, ``scan_out`` in ``func``
     - chain's clock
     - a quarter of the period (chains 0 to 9, under "Speed grades"), 2.5 ns
       (10, 11)
     - the same
     - mean register arrival
   * - ``scan_in``, ``scan_out`` in ``shift``
     - chain's clock
     - 10.0 ns
     - 10.0 ns
     - mean register arrival
   * - ``smp_rst_n``
     - none
     - asynchronous, its wire inside the block bounded to one sample period
       (under "Speed grades")
     -
     -

``scan_en`` and ``test_mode`` are static, low in ``func`` and high in ``shift``.

Speed grades
------------

Release 3.0 is one die in two speed grades, with ``smp_clk`` at 150 MHz
(6.667 ns) or at 135 MHz (7.407 ns). Each level has one layout, built with the
150 MHz constraints, and the same GDS is signed off at both grades. The outline,
the pins, the abstract, the power grid, the reserved tracks, the netlists and
the parasitics are therefore the same files for both. Only the constraints and
the sign-off configuration follow the grade.

Constraints by mode and grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level has one constraint file for each mode and grade. A grade's file sets
the sample period, its setup uncertainty and the budgets that follow the period,
and then reads the mode's own file, which holds the clocks, the case analysis,
the port budgets and the crossing bounds. Every sign-off configuration names its
files, so no constraint reads an environment variable.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - 150 MHz grade
     - 135 MHz grade
   * - ``dds_top``
     - ``func``
     - ``constraints/dds_top.func_150.sdc``
     - ``constraints/dds_top.func.sdc``
   * - ``dds_top``
     - ``shift``
     - ``constraints/dds_top.shift_150.sdc``
     - ``constraints/dds_top.shift.sdc``
   * - ``dds_channel``
     - ``func``
     - ``constraints/dds_channel.func_150.sdc``
     - ``constraints/dds_channel.func.sdc``
   * - ``dds_channel``
     - ``shift``
     - ``constraints/dds_channel.shift_150.sdc``
     - ``constraints/dds_channel.shift.sdc``

These settings change with the grade:

.. list-table::
   :header-rows: 1

   * - Setting
     - 150 MHz
     - 135 MHz
     - Modes
   * - ``smp_clk`` period
     - 6.667 ns
     - 7.407 ns
     - ``func``
   * - setup uncertainty on ``smp_clk``, 3% of the period
     - 0.200 ns
     - 0.222 ns
     - ``func``
   * - partition's registered ports and ``rst_n``, 60% of the period outside
     - 4.000 ns
     - 4.444 ns
     - both
   * - partition's scan ports, half the period
     - 3.333 ns
     - 3.704 ns
     - ``func``
   * - top's scan ports of chains 0 to 9, a quarter of the period
     - 1.667 ns
     - 1.852 ns
     - ``func``
   * - ``smp_rst_n`` wire, and every crossing into a synchronizer or a register
       that loads on a synchronized toggle, one sample period
     - 6.667 ns
     - 7.407 ns
     - both

The partition keeps its port budgets in ``shift`` as well, because its
functional inputs still reach the scan flops' data pins there, and the top's
crossing bounds hold in both modes. Everything else is the same in both grades:
``fab_clk`` at 10 ns with 0.3 ns of setup uncertainty, both clocks at 40 ns with
1.2 ns in ``shift``, 50 ps of hold uncertainty, the 5% derates, every budget of
the top's functional ports above, the scan ports of chains 10 and 11, the scan
ports in ``shift`` (10 ns at the top, 20 ns at the partition) and the 10 ns bound
from ``fab_rst_n`` into the ``smp_clk`` domain. The partition's budgets lie
inside the block, so a chip meets them only through the top's ports.

At 150 MHz the ``smp_data`` budget leaves 6.667 - 0.200 - 2.6 = 3.867 ns from the
``smp_clk`` edge at the pin, against 4.585 ns at 135 MHz, so the figures under
"Samples to the DAC" move with the grade.

In release 3.0 ``smp_data`` keeps +0.622 ns of setup at 150 MHz (top-42) and
+1.340 ns at 135 MHz (top-43), counted from the pin, and +1.080 ns of hold.
``smp_sync`` keeps +1.401 ns and +2.119 ns of setup and +0.483 ns of hold. These
are the block's own figures, and the read-back through the views gives the same
within 0.005 ns.

What a chip takes for each grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - 150 MHz grade
     - 135 MHz grade
   * - layout, abstract, netlists and parasitics
     - the hand-off folder's files
     - the same files
   * - timing views at the slow, typical and fast corners
     - the hand-off folder's views, written from the 150 MHz functional
       constraints
     - the same views
   * - constraints, one copy a corner, for reading the block's own budgets
     - ``func`` and ``shift`` of the 150 MHz grade
     - ``func`` and ``shift`` of the 135 MHz grade
   * - sign-off configuration of the grade
     - ``dds_top_150``, on the run of ``dds_channel_150``
     - ``dds_top``, on the run of ``dds_channel``
   * - read-back of the views (``make handoff-readback``)
     - with the 150 MHz constraints
     - with the 135 MHz constraints

The hand-off folder names each copy of the constraints ``LEVEL.MODE_CORNER.sdc``,
where ``MODE`` is ``func`` or ``shift`` for 135 MHz and ``func_150`` or
``shift_150`` for 150 MHz (``dds_top.func_150_slow.sdc``, for example).
``make handoff-readback`` on release 3.0's views passes at both grades: every
timed port reads within 0.05 ns of the block's own timing through its views,
the two excused resets aside, and within 0.02 ns through the written-back
constraints. The four configurations passed in the runs ch-33 and top-42
(150 MHz) and ch-34 and top-43 (135 MHz).

One set of timing views serves both grades. The chip sets the grade's period
and setup uncertainty on ``smp_clk`` itself and bounds ``smp_rst_n`` to that
grade's period. The read-back of each grade times the block through the views
under that grade's constraints and compares every port with the block's own
timing, as under "Reading the views back". A part of the 150 MHz grade can run
at 135 MHz, because the same layout is signed off there.

Resets
------

Both resets are active low and assert asynchronously. Each must stay low for at
least 40 ns, four cycles of the slower mission clock, which covers both
synchronizers and the handshake across the ring.

.. list-table::
   :header-rows: 1

   * - Reset
     - Release
     - Alone, it
   * - ``fab_rst_n``
     - synchronous to ``fab_clk``, with the AHB inputs' 5.0 ns, because the block
       uses it without a synchronizer and takes a transfer in the first cycle
     - resets the AHB slave and both electrode-bus slices (their words are
       dropped), empties the ring on both sides with every event fetched from it,
       and clears the order reference and ``LEAD``. ``now`` and the channels keep
       running, and words already dispatched still apply
   * - ``smp_rst_n``
     - at any time, synchronized in the block on ``smp_clk``
     - resets the time base, dispatch and all four channels, empties the ring on
       both sides and clears ``LEAD``, ``STATUS`` and the mirrors. The AHB slave
       keeps answering

Either reset closes the ring. ``STATUS.ring_open`` rises only while both clocks
run, at most 6 ``smp_clk`` plus 6 ``fab_clk`` cycles after the later release at
the mission frequencies (*Trestle-DDS interface*, "Clocks and resets", gives the
edges). Either clock may stand before, during or after a reset, and the two may
stop in turn in any order. The ring opens empty once both run, and until then a
push or a ``LEAD`` write gets an ERROR response, so software waits for
``ring_open``. ``ebus_in_ready`` rises on the first edge after ``fab_rst_n`` is
released, so both bus neighbours must share that reset. In ``test_mode`` the
synchronizers are bypassed and the tester holds both resets.

Samples to the DAC
------------------

Channel n drives ``smp_data[16n+15:16n]`` as a two's-complement sample, one per
``smp_clk`` cycle, from a register in the top. A value committed at time T first
shows 12 cycles after the edge at which the block's time reaches T, on every
channel (the testbench's figure in the sign-off runs ch-22 and top-31).
``smp_sync`` is sampled by a flop on every ``smp_clk`` edge, and a rising edge
starts a restart that waits for it. A level held high through reset is not an
edge.

.. list-table::
   :header-rows: 1

   * - Figure (layout of top-31, 5% OCV)
     - Value
   * - ``smp_data`` changes after the ``smp_clk`` edge at the pin
     - from 1.20 ns (fast) to 3.99 ns (slow)
   * - valid before the next edge at the pin
     - 3.42 ns at the slow corner, against the budget's 2.6 ns and 0.222 ns of
       setup uncertainty
   * - held after the next edge
     - 1.20 ns at the fast corner
   * - ``smp_sync`` setup and hold slack at its 3.0 ns budget
     - +1.287 ns (slow), +0.665 ns (fast)

The latest change is the worst ``smp_data`` setup slack (+0.594 ns at
``smp_data[23]``) taken from the 4.585 ns that the budget leaves, and the earliest
is the worst hold slack (+1.149 ns at ``smp_data[41]``) plus the 50 ps of hold
uncertainty, both from the block's own timing of ``make handoff-readback``.
Sign-off's report of top-31 gives the same two slacks within 1 ps. Release 1.0
(top-24) changed from 1.19 to 3.76 ns, so the latest change now comes 0.23 ns
later at the slow corner.

Electrode bus
-------------

Two register slices on ``fab_clk`` carry the bus across the spine. The west
neighbour drives ``ebus_in_data[95:0]`` and ``ebus_in_valid`` and takes
``ebus_in_ready``. The east neighbour takes ``ebus_out_data[95:0]`` and
``ebus_out_valid`` and drives ``ebus_out_ready``. A word moves on an edge at which
its valid and ready are both high, and a word taken at the west edge on edge k can
show at the east edge from edge k + 2. The bus takes one word per cycle. No path
runs from pin to pin, so the block's timing views hold setup and hold at the
inputs and clock to output at the outputs only.

.. list-table::
   :header-rows: 1

   * - Ports (layout of top-31)
     - Budget
     - Setup slack, slow
     - Hold slack, fast
   * - ``ebus_in_data``, ``ebus_in_valid``, ``ebus_out_ready``
     - 4.5 ns in
     - +2.003 ns
     - +0.242 ns
   * - ``ebus_out_data``, ``ebus_out_valid``, ``ebus_in_ready``
     - 4.0 ns out
     - +4.589 ns
     - +0.167 ns

The figures are the block's own timing of ``make handoff-readback``. A neighbour
whose ``fab_clk`` arrives earlier than the block's insertion delay takes the
difference out of the inputs' hold slack, and one whose clock arrives later
takes it out of the outputs' hold slack.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V, and no ring. Its
supply pins are its TopMetal2 straps, 4.0 um wide, across the whole width from the
west edge to the east edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``VDD`` straps
     - 49, lower edges at y = 15.12 + 40.32 k um (k = 0 to 48), top-31
   * - ``VSS`` straps
     - 48, lower edges at y = 35.28 + 40.32 k um (k = 0 to 47), top-31
   * - current per rail
     - 86 mA (102.8 mW at 1.2 V on the workload at the typical corner, top-31,
       estimate)
   * - static drop, partition
     - 0.056% on ``VDD`` (0.67 mV), 0.055% on ``VSS`` (0.66 mV), ch-22
   * - static drop, top
     - 0.132% on ``VDD`` (1.58 mV), 0.159% on ``VSS`` (1.91 mV), top-31, estimate
   * - share of the 3% per rail
     - 1.5% for the partition and 1.5% for the top. The block uses 0.19% on
       ``VDD`` and 0.21% on ``VSS``, measured from its supply pins. The drop of the
       chip's grid up to those pins comes on top
   * - current density
     - at most 0.25 of the kit's DC limit in the partition (``VDD`` on Metal1,
       ch-22) and 0.43 at the top (``VSS`` on Metal1, top-31, estimate)

Power at both grades is the sign-off's figure on the workload at the grade's
period at the typical corner. The block's figure counts each partition as its
own signed-off figure, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Release
     - Grade
     - One partition
     - The block
     - Runs
   * - 3.0
     - 150 MHz
     - 21.2 mW
     - 119.2 mW
     - ch-33, top-42
   * - 3.0
     - 135 MHz
     - 19.1 mW
     - 108.4 mW
     - ch-34, top-43
   * - 4.0
     - 150 MHz
     - 16.1 mW
     - 86.9 mW
     - ch-39, top-49
   * - 4.0
     - 135 MHz
     - 14.5 mW
     - 79.1 mW
     - ch-40, top-50

The clock-gating trial read 17.2 mW a partition and 90.8 mW for the block at
150 MHz at global route, in the sign-off's count (trial-p, record 032).

The chip's TopMetal2 lines beside the block's keep 5 um of space wherever either
is wider than 5 um and they run side by side for more than 50 um (the kit's
TM2.bR). The layers' minimum densities of Metal5, TopMetal1 and TopMetal2 are left
to the chip's fill, which keeps off the reserved Metal5 tracks.

Reserved Metal5 tracks and routing over the block
-------------------------------------------------

Every fourth Metal5 track over the whole block is kept free for chip-level nets.
Metal5 runs horizontally, so the reserved tracks lie at y = 1.68 m um from the
block's origin (m = 0 to 1,179). The block puts no signal, power or fill shape on
them, and its abstract keeps 0.34 um clear on each side of a track's centre.

.. list-table::
   :header-rows: 1

   * - Layer
     - The chip may
   * - Metal1 to Metal4
     - route nothing over the outline
   * - Metal5
     - route its own nets on the reserved tracks at the minimum width of 0.20 um,
       over the whole outline, partitions included, and nothing else
   * - TopMetal1
     - route nothing over the outline
   * - TopMetal2
     - join the block's ``VDD`` and ``VSS`` straps, in line with them, and route
       nothing between them

Scan
----

The tester shifts at 25 MHz on both clock pins with ``scan_en`` and ``test_mode``
high, and holds both resets high. In mission mode ``scan_en`` and ``test_mode``
must be held low. SRAM BIST is not brought out. The chains, traced from the routed
netlist of top-31 by ``make handoff``, are:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Contents
   * - 0 to 7
     - ``smp_clk``
     - 1,075 (k = 0) and 1,077 (k = 1)
     - chain k of partition ``u_chan``\ n is chain 2n + k
   * - 8, 9
     - ``smp_clk``
     - 1,304 and 1,310
     - the top's sample domain
   * - 10, 11
     - ``fab_clk``
     - 505 and 504
     - the top's fabric domain

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and the hand-off list gives
every flop's position. The spare flops are members of the chains, 26 in each
partition and 39 at the top, and the top's chains also hold the nine flops of
``RING_LOW``, so every chain is longer than in release 1.0. Each chain holds flops
of one clock only, so no lockup latch is needed. The longest chain sets the load
time, 1,310 cycles or 52.4 us at 25 MHz.

Clock gating
------------

Release 4.0 clocks its load-enable banks through ``sg13g2_slgcp_1`` gates at both
levels, as *Trestle-DDS plan* describes under "Clock gating". The clock-gating
trial placed 173 gates in each partition and 57 at the top (trial-p, record 032).
Release 4.0 has 107 gates over 1,558 of 2,096 flops in each partition and 43
over 2,353 of 3,585 flops at the top (record 034). Every gate lies inside a
hardened level, so a chip places, routes and times none of them.

- The enable of every gate is timed inside its level, at both grades and at the
  slow and the fast corner, by the clock-gating setup and hold checks of the
  level's own sign-off. Some AHB-Lite inputs reach a gate's enable inside the
  block (``ahb_haddr[4]`` into the fabric slave's inferred gates, +1.499 ns at
  global route in trial-p), so the port budget covers those checks too. In
  release 4.0 the worst enable setup is +1.230 ns in the partition and +0.900 ns
  at the top at 150 MHz, and the worst hold +0.315 and +0.373 ns (record 034).
- ``scan_en`` drives every gate's ``SCE``. It must be held at 0 in mission mode,
  where each gate follows its enable, and is asserted for shift, which opens every
  gate, so every flop behind a gate shifts on each edge of its chain's clock.
  ``scan_en`` also selects every flop's scan input, so it is never a way to open
  the gates alone.
- The timing views are written from the functional constraints with ``scan_en``
  and ``test_mode`` at 0, and hold arcs at the block's ports only. A gate's delay
  is part of the clock path of the registers behind it, so it is folded into the
  arcs of every port whose register sits behind a gate, as the tree's delay is.
  The gates' own checks lie inside the block and appear in no view. A chip's
  timing sets ``scan_en`` and ``test_mode`` to 0 in mission mode, as ``make
  handoff-readback`` does, and treats both as static.

Whether the views' setup arcs at the AHB-Lite inputs include the gating checks
behind them was not checked on its own. The read-back compares every port's worst
slack through the views with the block's own timing. On release 4.0's views it
passes at both grades: every timed port is timed through the views, none more
than 0.05 ns better than the block's own timing but the excused ones, and through
the written-back constraints within 0.02 ns (``make handoff-readback`` at
a14fa01, record 034).

Hand-off views
--------------

``make handoff`` writes a folder for each level, ``build/handoff/dds_top`` and
``build/handoff/dds_channel``, from the routed database and the files that the
flow writes beside it. It fails on a missing or empty view.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the layout, at the top with the partitions' and SRAMs' layouts merged in
   * - ``LEVEL.lef``
     - the abstract, cut as *Trestle-DDS plan* describes under "Hand-off abstract"
   * - ``abstract_check.rpt``
     - the abstract's check, with the counts behind its verdict
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views with the supply pins and the outline's area, each written in
       a session of its own from the functional constraints without port drivers.
       From release 3.0 on these are the 150 MHz grade's, and the views serve
       both grades
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics at 1.08 V and 125 C, 1.2 V and 25 C, 1.32 V and -40 C, extracted
       as sign-off extracts them
   * - ``LEVEL.v``, ``LEVEL_power.v``
     - the routed netlist without and with supply connections, fill cells left out
   * - ``LEVEL.func_slow.sdc`` to ``LEVEL.shift_fast.sdc``
     - the constraints of each mode and corner (``slow``, ``typ``, ``fast``), and
       from release 3.0 on of each grade, as the timer resolved them in a session
       of that corner alone, which read without the sign-off install (``make
       handoff-check-sdc``)
   * - ``rules.tcl``, ``rules.masters``
     - the rules of the mask set as the rule script wrote them for the level
   * - ``compliance.rpt``
     - trunk layers, padding and reserved tracks, judged on the routed database
   * - ``scan_chains.rpt``
     - each chain's ports, clock, length and order
   * - ``spares.rpt``
     - every spare cell with its master, cluster, place, orientation and pin nets
   * - ``revision_bits.rpt``
     - at the top, each revision bit's pair of cells, the cell that holds the bit's
       net, the net and its load
   * - ``MANIFEST``
     - each file's size and SHA-256, the commit and the layout run

The hand-off timing views are timed on the SPEF of their own folder. The
partition's views that the top's flow reads are timed on the flow's own
extraction. In release 1.0 that extraction gave the partition of ch-14 149.2 pF of
net capacitance at the slow corner against sign-off's 143.8 pF, so the hand-off
view of the partition read 10 to 15 ps faster at its ``sample`` outputs. This
comparison was not made again on ch-22, so the figures are release 1.0's.

Each budget in the written-back constraints names the register that the
project's constraints find nearest the mean clock arrival in a session of that
corner alone, as sign-off times them, so the chip takes the copy of the corner
that it times. In release 1.0 a single copy written with both corners loaded had
named ``u_ahb.event0[5]`` for ``fab_clk`` at every corner, and the routed top then
read its ``fab_clk`` outputs up to 0.056 ns better than with the project's
constraints (``scan_out[11]`` in hold). With a copy a corner, the routed top's
every port agrees with the project's constraints within 1 ps at the slow and the
fast corner (``make handoff-readback``, layout of top-31, against its 0.02 ns).

A timing view carries no path exception. The chip therefore bounds the reset
crossings as the block's constraints do: ``smp_rst_n`` to one sample period of
its grade (7.407 ns in releases 2.0 and 2.1) and
``fab_rst_n`` into the ``smp_clk`` domain to 10 ns, with no hold check on either.
The views hold no OCV derate, so the chip applies the specification's 5% to the
block's arcs as to its own cells.

Reading the views back
----------------------

``make handoff-readback`` reads the top's abstract and its slow and fast timing
views into the place-and-route tool, as a chip would with a top that only
instantiates ``dds_top`` (``tests/cases/handoff/chip.v``), and places the block in
it. The chip takes the budgets of the top's constraints, each counted from the
reference register's arrival in the table under "Clocks", and the 5% derate. Each
port's worst slack is then compared with the routed top's own timing at the same
corner, one corner a session, with the hand-off SPEF. The target fails where a
port is untimed through the views or reads more than 0.05 ns better there, unless
the target lists the port as excused with its reason. On the layout of top-31:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow: block
     - views
     - Hold, fast: block
     - views
   * - AHB-Lite inputs
     - +0.839
     - +0.799
     - +0.216
     - +0.226
   * - AHB-Lite outputs
     - +2.939
     - +2.837
     - +0.310
     - +0.266
   * - ``fab_rst_n`` (excused)
     - +1.469
     - +1.742
     - +0.580
     - +0.581
   * - electrode bus inputs
     - +2.003
     - +2.002
     - +0.242
     - +0.242
   * - electrode bus outputs
     - +4.589
     - +4.571
     - +0.167
     - +0.162
   * - ``smp_data``
     - +0.594
     - +0.591
     - +1.149
     - +1.150
   * - ``smp_sync``
     - +1.287
     - +1.290
     - +0.665
     - +0.663
   * - ``smp_rst_n`` (excused)
     - +4.169
     - +5.410
     - not timed
     - not timed
   * - ``scan_in``
     - +2.856
     - +2.851
     - +0.149
     - +0.171
   * - ``scan_out``
     - +2.712
     - +2.573
     - +0.345
     - +0.324

Slack is in ns. Apart from the two excused resets, port by port the views read
from 0.155 ns worse (``scan_out[8]``, setup) to 0.028 ns better (``ahb_haddr[4]``,
hold) than the block, and the sample ports agree within 5 ps.

The block's own column is the place-and-route tool's timer on sign-off's SPEF.
Sign-off's report of top-31 lists the worst path of each endpoint. Where it lists
a port's worst path, it agrees with the block within 3 ps at the inputs and at
``smp_data``: the worst output setup is +0.594 ns at ``smp_data[23]`` in both, and
``fab_rst_n`` reads +1.469 against +1.468 ns. It lists no hold path from
``ebus_out_ready`` with slack as small as the block's +0.242 ns, and the worst it
lists from that port is +0.257 ns. Sign-off reads the other outputs better than
the block:

- the worst AHB-Lite output by 0.037 ns in setup (``ahb_hreadyout``) and 0.014 ns
  in hold (``ahb_hrdata[7]``),
- the worst electrode-bus output by 0.122 ns in setup (``ebus_out_data[87]``) and
  0.054 ns in hold (``ebus_out_data[66]``, +0.221 against +0.167 ns, which is
  sign-off's worst output hold),
- the worst scan output by 0.078 ns in setup (``scan_out[9]``) and 0.068 ns in
  hold.

Sign-off times the top with the partition's flow views rather than the hand-off
views, and its mean clock arrivals lie within 2 ps of the read-back's. It takes
other reference registers near them: ``u_snapshot.mirror_late[5]`` (slow)
and ``u_snapshot.mirror_stray[0]`` (fast) for ``fab_clk``,
``u_timeline.queue_time[5][41]`` and ``u_timeline.queue_word[5][63]`` for
``smp_clk``. We have not traced the outputs' difference further.

- Outputs read up to 0.155 ns worse in setup through the views. Those on
  ``fab_clk`` lose up to 0.104 ns (``ahb_hrdata[22]``), the top's sample-domain
  scan outputs 0.155 and 0.139 ns (``scan_out[8]`` and ``scan_out[9]``) and the
  partitions' scan outputs 0.034 ns, while ``smp_data``, whose budget counts from
  the clock pin, agrees within 5 ps. In hold they read up to 0.064 ns worse
  (``scan_out[8]``). On top-19 such a gap was traced to clock reconvergence
  pessimism: the block's own analysis credits the clock path that the launching
  register shares with the reference register, which the chip, seeing only the
  view's arc, cannot. It was not traced again on top-24 or top-31.
- Inputs read up to 0.028 ns better in hold, within the target's 0.05 ns, and we
  have not traced it further.
- The views' clock-to-output arcs hold no OCV derate. In release 1.0 the same
  comparison on top-24 without the chip's derate (a copy of the read-back script
  without its four derate lines, on the same port files) read ``smp_data`` up to
  0.177 ns better and the other outputs up to 0.174 ns better (``scan_out[0]``),
  while the inputs read at most 0.041 ns better, since their setup and hold arcs
  are checks, which a derate leaves alone. This was not repeated on top-31, so
  these figures are release 1.0's.

``smp_rst_n`` reads 1.241 ns better through its view. The block bounds the wire
from that pin with ``-ignore_clock_latency``, but the view folds the clock's
insertion delay to the reset synchronizer into the arc, where the bound cannot
take it out. The path lies inside the block and its own sign-off covers it, so
the target lists the port as excused. The chip needs no timing on ``smp_rst_n``
beyond its own wire.

``fab_rst_n`` is excused as well in release 2.0, because it reads 0.273 ns better
through its view. Its worst path in the block is the 10 ns bound from the pin into
the sample domain, which ends at the reset synchronizer ``u_smp_seen_sync`` with
+1.469 ns (+1.468 ns in sign-off's recovery check of top-31). That bound ignores
the clock latency inside the block, as the bound on ``smp_rst_n`` does. The view
folds that latency into the arc, so through the view the port reads +1.742 ns,
which is its recovery into the fabric domain (the project's flat timing of
top-31's layout gives +1.76 ns at a spare flop of the fabric domain). Its hold
agrees, +0.580 ns in the block against +0.581 ns through the view. In release 1.0
the block and the views agreed on ``fab_rst_n`` (+1.748 against +1.745 ns on
top-24).

For chip integration this means:

- ``fab_rst_n`` keeps the AHB-Lite inputs' 5.0 ns budget, released synchronously
  to ``fab_clk``. Driven within that budget, every path from it inside the block
  is met, as top-31's sign-off shows.
- The chip's timing of ``fab_rst_n`` through the view shows 0.273 ns more slack
  than the block has. The chip must not spend that difference: a release more
  than 1.469 ns later than the budget fails the bound into the sample domain
  inside the block, while the view still shows up to 0.273 ns of slack.
- As under "Hand-off views", the chip bounds ``fab_rst_n`` into the ``smp_clk``
  domain to 10 ns with no hold check, and applies the 5% derate to the view's arcs.

DRC inside the block
--------------------

The block's GDS carries the layouts of its partitions and of the kit's SRAMs as
the kit delivers them. The block's sign-off checks the kit's SRAMs as black boxes,
at their pins and against the metal around them, and each partition at its own
level. A flat DRC of the block with the kit's KLayout deck, reading inside the
SRAMs, will show 1,024 markers of the rule ``metal1_pin_Offgrid``, which the deck
prints as:

.. code-block:: text

   3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)

All of them lie in the bitline-driver cell ``RM_IHPSG13_1P_BLDRV`` of the kit's
single-port SRAM ``RM_IHPSG13_1P_256x16_c2_bm_bist``, which each partition holds
once for its envelope table. The cell's Metal1 pin rectangle (layer 8/2) has its
vertical edges at x = 0.001 um and 0.601 um in the cell, each 1 nm off the 5 nm
grid, so each placement of the cell gives 4 markers. The SRAM places the cell 64
times, so a partition gives 256 markers and the block 1,024. The shapes are the
kit's own macro layout, which the block uses unchanged.

The kit's off-grid table alone (``run_drc.py --table offgrid``) on release 1.1's
GDS, the layout of eco-04, gave these 1,024 markers and no other. Sign-off's DRC
run eco-03 read the partitions in place, with the single-port SRAM inside each,
and failed on this rule alone. We have not run the whole deck flat on the block
with every SRAM read inside. ``make sram-offgrid`` lists the off-grid pin corners
of the kit's SRAM and of both levels' GDS by the cell that holds them.

Release 4.0
-----------

Release 4.0 is base layer 4 closed at both grades, release 3.0's function, die,
pins, macros and grades with clock gates on the load-enable banks (under "Clock
gating"). Software sees release 3.0's register map with ``ID`` 0x0DD5_0400 in
both grades (*Trestle-DDS interface*, "Releases and the ``ID`` register"). The
outline, the pins and their order, the macros' places, the power grid, the rules
of the mask set and the revision bits stay release 2.0's, and ``make
compare-abstracts`` holds both abstracts to release 1.0's lists. Release 4.0's
abstracts equal them, with 126 and 384 pins and 575 and 1,282 obstruction shapes
(``make handoff`` at a14fa01). With both equal, a chip that placed release
3.0 takes release 4.0 without a change to its floorplan, its routing over the
block or its power connections. Both levels are new layouts, so the chip takes
release 4.0's views of both. The spare cells are placed anew, and each hand-off
folder's spare list is the release's own. The insertion delays and reference
registers under "Clocks" are release 2.0's, and one of those registers
(``u_timeline.pending_time[3][1][9]``) now sits behind a gate, so the chip takes
release 4.0's from its hand-off constraints.

The gates lower the block's power (under "Power") and add clock trunks inside
both levels, which the compliance report of each level judges.

Release 4.0 is commit a14fa01, signed off by ``dds_channel_150`` and
``dds_top_150`` and by ``dds_channel`` and ``dds_top`` in the runs ch-39, top-49, ch-40 and
top-50 (record 034), ``dds_top`` OPEN on its mutant check alone.

Release 3.0
-----------

Release 3.0 is base layer 3 closed for the 150 MHz grade, with the same die
signed off at 135 MHz (under "Speed grades"). Software sees release 2.1's
register map and ``ID`` 0x0DD5_0300 in both grades (*Trestle-DDS interface*,
"Releases and the ``ID`` register"). The outline, the pins and their order, the
macros' places, the power grid, the rules of the mask set and the revision bits
stay release 2.0's, and ``make compare-abstracts`` holds both abstracts to
release 1.0's lists. Both equal their lists: the top's 384 pins and 1,282
obstruction shapes and the partition's 126 pins and 575 shapes, no difference
excused. A chip that placed release 2.0 or 2.1 can therefore take release 3.0
without a change to its floorplan, its routing over the block or its power
connections. Both levels are new layouts, so the chip takes release 3.0's views
of both, where release 2.1 kept release 2.0's partition views. The spare cells
are placed anew, and the spare list in each hand-off folder is release 3.0's own.

Release 3.0 is commit e9d27b4. Its layouts were signed off by ``dds_channel_150``
and ``dds_top_150`` (ch-33, top-42) and by ``dds_channel`` and ``dds_top`` (ch-34,
top-43) on one GDS a level. A first cut at 91be2e5 (ch-29, top-38) placed the
partition's pins from its own netlist, so 118 of them moved, and is superseded;
no chip should take its views. We have not compared release 3.0's timing views
with release 2.1's, since no hand-off of release 2.1 was built beside it.

Base layer 3
------------

Base layer 3 is the source of release 3.0. Its top takes release 2.1's ring-low
event as written logic and reads ``ID`` 0x0DD5_0300, and its partition is release
2.0's layout unchanged. It was signed off at 135 MHz in the runs ch-28 and top-37
but is not a release, so no views are handed off. ``make
handoff`` and ``make compare-abstracts`` on the layouts of ch-27 and top-36, which
the later runs rebuilt to the byte, found both abstracts equal to release 1.0's
lists: 126 and 384 pins, 575 and 1,282 obstruction shapes, no difference excused.

Release 2.1
-----------

Release 2.1 is a metal-only revision of release 2.0's top. ``IRQ_STATUS[5]``
becomes a ring-low event that a write of 1 clears, and ``ID`` reads 0x0DD5_0201
(*Trestle-DDS interface*, "The ring-low event"). The change uses seven spare cells
of cluster 011 beside the AHB slave and moves revision bit 0 to its tie-high cell.
No cell is added, removed, resized or moved, so the base layers are release 2.0's.

Only these masks are cut again: Via1, Metal2, Via2, Metal3, Via3 and Metal4.
Metal1, Via4, Metal5, TopVia1, TopMetal1 and TopVia2 to TopMetal2 stay as release
2.0's, as do the outline, the 384 pins, their order and the partition. The
hand-off folder of release 2.1 (``make handoff-eco`` in a checkout of the release
commit 17305ee) gives the list as
``masks.rpt``, from a layer-by-layer comparison of the two GDS files, with the
patch (``metal.txt``), the wire comparison (``wires.rpt``) and the spare list with
each spare marked used or remaining. Its abstract equals release 1.0's lists, as
release 2.0's does, so a chip that placed release 2.0 takes release 2.1 without a
change to its floorplan, its routing over the block or its power connections.

The partition's views are release 2.0's, and the top's views of release 2.1 are
written afresh from its own routed layout. The new paths all lie inside the top,
between the AHB slave's registers and its ports, and the timing views give the
ports' arcs as the routed top times them. Chip integration should take release
2.1's top views together with release 2.0's partition views. Against release
2.0's views (``make compare-views VIEWS_NEW=build/handoff_2.1/dds_top``), the 382
signal pins keep their arcs, and 28 tables on 18 pins move by more than 5 ps at
the slow corner. The largest are ``ahb_hwdata[5]``'s setup, from 1.965 to 2.545 ns,
which the new clear term adds, and the fabric clock's minimum period, from 7.867
to 8.204 ns. Both stay inside the AHB input budget of 5.0 ns and the 10 ns period.

For a later metal change, 38 of the 39 clusters at the top are still complete.
Cluster 011 keeps its buffer, ``nor2`` and ``o21ai`` and its tie cells, and every
other cell type is now at most 244 um from the slave's corner of the top, against
about 140 um elsewhere.

Release 2.0
-----------

Release 2.0 is a new base layer of both levels with the function of release 1.1,
``ID`` at 0x0DD5_0200, spare cells at both levels and eight metal-programmable
revision bits. It replaces the views of releases 1.0 and 1.1 one for one: the
outline, the 384 pins of the top and the 126 of the partition, the pin order, the
macros' places and orientations, the power grid and the rules of the mask set are
those of release 1.0. ``make compare-abstracts`` compares both abstracts with
release 1.0's, pin by pin and shape by shape, from the lists under
``doc/abstracts``, and fails on any difference that ``doc/abstracts/exceptions.txt``
does not give with its reason. The list of exceptions is empty.

The register map is that of release 1.1 but for ``ID`` (*Trestle-DDS interface*,
"Releases and the ``ID`` register"). Software that reads ``ID[31:8]`` as 0x0DD5_02
knows that ``RING_LOW`` is there.

Spare cells
~~~~~~~~~~~

Each level carries clusters of spare cells, so that a later fix can be made in
metal alone. A cluster holds one each of ``sg13g2_inv_1``, ``sg13g2_buf_1``,
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_a22oi_1``, ``sg13g2_xnor2_1`` and ``sg13g2_mux2_1``, a scan flop
``sg13g2_sdfrbpq_1``, and the two tie-low cells and one tie-high cell that hold every
input. Gate outputs are open. The flop is clocked from a leaf of its region's clock
tree, reset by that domain's reset, enabled by ``scan_en`` and stitched into a
chain, so ``scan_chains.rpt`` lists it and a register built on it needs only D and
Q moved. Every logic cell lies within 140 um of a cluster's centre. The partition
has 26 clusters and the top 39, *Trestle-DDS plan* derives them, and the spare
cells count in every figure of these notes.

``spares.rpt`` in each hand-off folder lists every spare cell with its master,
cluster, place, orientation and the net on each pin, so a metal change can be
planned from the views alone.

Revision bits
~~~~~~~~~~~~~

``ID[7:0]`` comes from eight pairs of a tie-high and a tie-low cell in
``u_ahb.u_revision``, each pair abutted and fixed beside its load in the ``ID``
read mux. In release 2.0 every bit's net is on the tie-low cell. To set a bit, a
metal revision moves that bit's net from the ``L_LO`` pin of
``u_ahb.u_revision.g_bit[i].u_low`` to the ``L_HI`` pin of
``u_ahb.u_revision.g_bit[i].u_high``, its neighbour, in Metal1 to Metal3, and
changes no other bit. ``revision_bits.rpt`` in the top's hand-off folder gives both
cells of each pair with their places, the cell that holds the net, the net and its
load.

Release 1.1
-----------

Release 1.1 adds the ``RING_LOW`` register, so that software sets the ring level
below which ring low is raised, and ``ID`` reads 0x0DD5_0101. The change was taken
as an ECO on the routed top of release 1.0. The partition, its four placements and
its views, the pins, the pin order, the outline, the placement of every cell of
release 1.0 and the clock tree's cells are those of release 1.0. Figures in this
section come from the ECO's sign-off run eco-04 and the hand-off of release 1.1
in the same checkout (9cb2170).

The register map of release 1.1 follows. *Trestle-DDS interface* gives the
contents of each register, and what ``RING_LOW`` does where requests meet.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Access
     - Reset
     - Release 1.0
   * - 0x00
     - ``ID``
     - RO
     - 0x0DD5_0101
     - 0x0DD5_0100
   * - 0x04, 0x08, 0x0C, 0x10, 0x14
     - ``CONFIG``, ``STATUS``, ``IRQ_STATUS``, ``IRQ_ENABLE``, ``LEAD``
     - RO, RO, W1C, RW, RW
     - as in release 1.0
     - the same
   * - 0x18
     - ``RING_LOW``
     - RW, bits [8:0]
     - 64, by ``fab_rst_n`` alone
     - ERROR response; ring low at a level below 64
   * - 0x20 to 0x28
     - ``EVENT0`` to ``EVENT2``
     - RW
     - 0
     - the same
   * - 0x30 to 0x40
     - ``PUSH_ERRORS``, ``TIMELINE_ERRORS``, ``DISPATCHED``, ``NOW_LO``, ``NOW_HI``
     - RO
     - 0
     - the same
   * - 0x50 to 0x5C
     - ``LATE0`` to ``LATE3``
     - RO
     - 0
     - the same

Every other offset answers ERROR in both releases. With ``RING_LOW`` left at 64
release 1.1 behaves as release 1.0 except for ``ID`` and for the OKAY at 0x18.

Nothing changed at the ports: the same 384 pins on the same edges, layers and
shapes, and the same constraints. Release 1.1's views of the top are built by
``make handoff`` at its release commit, with the same files as release 1.0's top
(below, under "Hand-off views"), and ``make compare-views`` compares them with
release 1.0's abstract and timing views. A chip
that takes release 1.1 keeps release 1.0's partition views. The views changed as
follows.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1 against release 1.0
   * - ``dds_top.gds``
     - 348 cells added and 244 removed in the spine beside the AHB slave, 9
       resized, none of release 1.0's cells moved, 1,332 nets rerouted; the
       partitions and SRAMs unchanged (``runs/dds_top_eco_cells.png``)
   * - ``dds_top.lef``
     - the same outline, pins and obstructions (``make compare-views``). The
       antenna figures of four pins changed with the wiring behind them:
       ``ahb_hwdata[8]``, ``ahb_hwdata[29]``, ``ahb_hwrite`` and ``scan_en``
   * - ``dds_top_*.lib``
     - the same pins and arcs (``make compare-views``). At the slow corner the
       setup times of the AHB-Lite inputs grew by up to 0.815 ns (``ahb_hwdata``)
       and 0.779 ns (``ahb_haddr``), because the address decode, the read mux and
       the ring-low compare now pass through the ECO's gates, and the ``fab_clk``
       minimum period rose from 8.624 to 9.321 ns. ``ahb_hrdata`` clock to output
       moved by up to 0.258 ns, ``scan_out`` by 0.171 and ``smp_data`` by 0.056 ns.
       The electrode bus, ``smp_sync`` and the resets moved by less than 0.04 ns.
       Each figure is the largest entry of a table; record 023 lists them
   * - ``dds_top_*.spef``, ``dds_top.v``, ``dds_top_power.v``
     - the new cells and nets
   * - ``dds_top.*.sdc``
     - written from the same constraints. Each budget's reference register is
       found again at each corner
   * - ``scan_chains.rpt``
     - the nine ``RING_LOW`` flops stand in chain 10 at positions 413 to 421,
       which makes it 503 flops long; the other chains are unchanged
   * - ``compliance.rpt``
     - 134 trunks, none below Metal4; 7,393 padded cells, none crowded; 80,204
       Metal5 shapes, none on reserved tracks

The ECO's timing against release 1.0, in ns (sign-off runs top-26 and eco-04):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``func`` setup, slow
     - +0.758
     - +0.114
   * - ``func`` hold, fast
     - +0.129
     - +0.129
   * - ``shift`` setup and recovery, slow
     - +1.382 and +0.605
     - +1.349 and +0.562
   * - ``smp_data`` output setup, slow (``smp_data[2]``)
     - +0.823
     - +0.809
   * - flat ``fab_clk`` setup and hold
     - +0.734 and +0.124
     - +0.082 and +0.123
   * - sample-clock skew, slow
     - 0.353 ns
     - 0.359 ns

The AHB-Lite budget is still met: the worst ``func`` path now runs from
``ahb_haddr`` through the address decode into ``u_ahb.write_index`` and
``u_ahb.hrdata`` with 0.114 ns to spare. A chip that times the block
through its views sees the same paths as setup times at the AHB-Lite inputs.
At its release commit, ``make handoff-eco-readback`` reads release 1.1's abstract
and views back as for release 1.0 (below). At the slow corner the AHB-Lite inputs
read +0.103 ns through the views against the block's +0.116 ns, and no port reads
more than 0.05 ns better through the views, ``smp_rst_n`` excused as in release 1.0.

What is open
------------

Release 2.1 passes sign-off on all three configurations, in ch-24, top-33 and
eco-09 and again in the release runs ch-25, top-34 and eco-10, all on the same
checkout of 16dd85a. Every check of the project's own that ``make signoff`` ran on
those layouts passes, and ``signoff/pending`` is empty. ``make handoff``, ``make
handoff-eco``, ``make handoff-readback`` and ``make test-handoff`` pass on them, and
the abstract comparison finds no difference from release 1.0 in any of the three
abstracts but the antenna figures, which it lists as information.

The hand-off still has these gaps:

- The manifest names its layout run only when ``make handoff`` is given it
  (``HANDOFF_RUN_dds_top=top-31``), since the routed database does not record its
  run.
- The read-back excuses two ports, ``smp_rst_n`` (1.241 ns better through its
  view) and ``fab_rst_n`` (0.273 ns better). In both the block's worst path is a
  bound that ignores clock latency inside the block, which the view cannot
  express. The chip keeps ``fab_rst_n`` to its budget, as "Reading the views back"
  describes.
- The top's power, drop and current density are estimates, because the top's
  analysis takes each partition as its measured power and not from its cells.
