Trestle-DDS plan
================

Trestle-DDS is the RF sequencing core of the ion-trap control chip, in IHP
SG13G2. A host on the AHB-Lite fabric writes timestamped events into a 256-entry
ring. The timeline on the sample clock hands each event ahead of its time to
one of four channel partitions, and each channel applies its staged values on
the exact cycle of a commit and sums its tones into one signed 16-bit sample per
clock. The top also carries the neighbouring electrode-waveform
block's 96-bit bus from the west edge to the east edge.

Behaviour at the ports and registers is specified in *Trestle-DDS interface*.
This note is the rest of the specification: how the block is built, placed,
clocked, reset, tested and powered.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Clocks
     - Contents
   * - top
     - ``dds_top``
     - one
     - ``smp_clk``, ``fab_clk``
     - ``ahb_slave``, ``event_ring`` (three ``sram_2p_256x32``), ``timeline`` with
       ``phase_mult``, ``lead_handshake``, ``snapshot_handshake``, sample registers,
       two ``reg_slice`` stages of the electrode bus
   * - channel partition
     - ``dds_channel``
     - ``u_chan0`` to ``u_chan3``
     - ``smp_clk``
     - ``update_fifo`` (two ``sram_2p_256x32``), ``update_apply``, ``TONES`` x
       ``tone``, ``envelope`` (one ``sram_1p_256x16``), ``tone_sum``

The partition is hardened once and placed four times. ``TONES`` is 2, the two
motional sidebands, and ``dds_top`` instantiates the partition without a
parameter override.

Partition ports
~~~~~~~~~~~~~~~

Every functional port is registered at the pin on both sides of the boundary.
The reset, ``scan_en``, ``test_mode`` and the scan ports are exempt, because a
pin register would put shift data on an asynchronous reset or on the shift
enable.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Pin register
     - Use
   * - ``smp_clk``
     - in
     - 1
     - no
     - sample clock
   * - ``rst_n``
     - in
     - 1
     - no
     - the top's synchronized sample reset, used as it arrives by every register
       but those at the envelope table's port, which take ``table_rst_n``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - no
     - shift enable (also every clock gate's override), test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - no
     - two scan chains, stitched by the flow
   * - ``upd_valid``, ``upd_word``
     - in
     - 1, 64
     - yes
     - update word from dispatch
   * - ``time_zero``
     - in
     - 1
     - yes
     - high in the one cycle in which the top's ``now`` is 0 after a restart
   * - ``fifo_afull``
     - out
     - 1
     - yes
     - 16 free FIFO words or fewer, counting the word in the pin register
   * - ``chan_idle``
     - out
     - 1
     - yes
     - FIFO, head, write queue, pre-read and pin register all empty
   * - ``sample``
     - out
     - 16
     - yes
     - the channel's sample
   * - ``late_count``, ``apply_now_count``
     - out
     - 16, 16
     - yes
     - commits late at the head, and commits that arrived with the apply-now flag

That makes 124 partition pins, of which 116 are registered. On the top side each
channel has its own ``upd_valid`` and ``upd_word`` registers, loaded only on its
own dispatch, and ``time_zero`` is one register for all four.

Speed grades
------------

Release 3.0 is one die in two speed grades. The 150 MHz grade drives a 1.2 GS/s
DAC and the 135 MHz grade a 1.08 GS/s DAC, both with 8x interpolation. Each
level has one layout, built with the 150 MHz constraints, and the same GDS is
signed off at both grades.

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz grade
     - 135 MHz grade
   * - ``smp_clk`` period in ``func``
     - 6.667 ns
     - 7.407 ns
   * - setup uncertainty on ``smp_clk``, 3% of the period
     - 0.200 ns
     - 0.222 ns
   * - sign-off configurations
     - ``dds_channel_150``, ``dds_top_150``
     - ``dds_channel``, ``dds_top``

Everything else is the same in both grades: the function, the register map and
``ID``, the latency in clocks, the fabric clock, the shift clocks, the budgets
of the top's functional ports, the 0.7 ns skew limit, the IR-drop shares and the
cell ceilings. The figures that follow the period are given for both grades
under "Latency", "Clocks" and "Boundary budgets". Every setup requirement grows
with the period and no hold requirement depends on it, so we expect a layout
that meets 150 MHz to meet 135 MHz too. Both are signed off all the same, each
configuration with its own constraints and limits, and the grade's top
configuration reads the grade's own partition run. Power and IR drop use the
workload at 6.667 ns.

The trial of both levels at 6.667 ns (record 027) met the period at global route
with +0.154 ns in the partition and +0.120 ns at the top. Release 2.0's
partition lost 0.18 ns from global route to sign-off, so the grade is short of
margin, not of a pipeline stage. We judge each change against these aims of our
own, which are not limits:

- At global route, in ``func`` at 6.667 ns: at least +0.35 ns of setup in the
  partition and +0.30 ns at the top, and at least +0.30 ns in the flat estimate
  over both levels' global-route netlists (DR-50).
- At global route, ``shift`` met at both levels, the recovery bound from
  ``fab_rst_n`` through the test-mode bypass into the ring's read-side resets
  included. The layout stages repair ``func`` alone, so that bound is repaired in
  ``shift`` or given a designed, buffered route (DR-49).
- At sign-off: at least +0.05 ns of setup at 150 MHz at both levels and in the
  flat check, and every hold and recovery check met at both grades.

Release 3.0 reached these figures, in ns (records 028, 030 and 031). In the
first cut (trial-h, ch-29, top-38) the flat estimate at global route missed its
aim inside each partition copy. With release 1.0's partition pins (trial-l,
ch-33, top-42) every aim is met; the ``shift`` bound reads +1.092 ns at global
route and +1.071 ns at sign-off.

.. list-table::
   :header-rows: 1

   * - Setup, hold
     - Partition
     - Top
     - Flat
   * - global route, 150 MHz (trial-h, estimate)
     - +0.464, +0.100
     - +0.578, +0.111
     - +0.189, +0.096
   * - sign-off, 150 MHz (ch-29, top-38)
     - +0.399, +0.089
     - +0.488, +0.066
     - +0.300, +0.071
   * - sign-off, 135 MHz (ch-30, top-39)
     - +1.073, +0.089
     - +0.500, +0.066
     - +0.550, +0.071
   * - global route, 150 MHz (trial-l, estimate)
     - +0.628, +0.103
     - +0.482, +0.105
     - +0.319, +0.097
   * - sign-off, 150 MHz (ch-33, top-42)
     - +0.479, +0.075
     - +0.414, +0.056
     - +0.369, +0.059
   * - sign-off, 135 MHz (ch-34, top-43)
     - +0.753, +0.075
     - +0.770, +0.056
     - +0.687, +0.059

Pipelines
---------

Every stage holds about 5 ns of logic, so that it closes in the 6.667 ns period
of the faster grade at the slow corner (1.08 V, 125 C) with scan flops, 0.200 ns
of setup uncertainty and 5% derate. A 32-bit adder with a 2:1 mux fits in one
stage, and a 17 by 14 bit multiply takes two. The stages were drawn for 135 MHz,
and in the trial at 6.667 ns the worst of them hold 5.3 to 5.5 ns from the
launching register's output (record 027). They are brought under the shorter
period by moving logic between existing stages and by the clock tree, never by
an added stage, so the latency stays as it is.

Event path in the top
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Registers and logic
   * - push
     - ``fab_clk``
     - the ``EVENT2`` write takes one wait state, in which the slave checks the
       opcode, the order rule, ``ring_open`` and ``ring_full`` and answers OKAY or
       ERROR. An accepted event is written on the next edge
   * - store
     - ``fab_clk``
     - the three ring SRAMs are written at one address and the write pointer
       advances. Its Gray copy follows one cycle later, so an entry is in the SRAM
       a whole fabric cycle before the read side can see it
   * - cross
     - ``smp_clk``
     - Gray write pointer through the three flops of ``sync_3ff``
   * - read
     - ``smp_clk``
     - read issued only against a free slot of the prefetch queue, and only while
       the fabric side's open flag is seen. Read data is taken at the macro pins on
       every edge
   * - decode
     - ``smp_clk``
     - update word, pending coherent time per channel and tone, first multiplier
       stage (8-bit digit products of ``f * time[31:0]``)
   * - sum
     - ``smp_clk``
     - second multiplier stage (partial sums)
   * - queue
     - ``smp_clk``
     - final add into a slot of the six-entry prefetch queue, ``phase[31:8]`` into
       a coherent word
   * - match
     - ``smp_clk``
     - head against the registered ``now + LEAD``, ``now + 12`` and its channel's
       ``fifo_afull``, restart and sync. The 48-bit time base and both sums are
       built in 24-bit halves over two clocks, so no carry chain exceeds 25 bits
   * - dispatch
     - ``smp_clk``
     - ``upd_valid`` and ``upd_word`` registers of each channel, ``time_zero``
   * - release
     - ``smp_clk``, then ``fab_clk``
     - the release pointer advances one clock after an event leaves the head, and
       its Gray copy crosses back through the three flops of ``sync_3ff`` and one
       more register to free the slot. The prefetch queue holds copies, so the ring
       level and the full flag count every event that has not left the head

The queue takes one event per clock, so a burst of due events leaves at one per
clock, and the testbench's workload run measures 1,000 dispatches per 1,000
clocks in such a burst. A restart waits at the head until all four registered
``chan_idle`` are high and 8 clocks have passed since the last dispatch, which
covers a word in the dispatch register, the channel's pin register and both
``chan_idle`` registers.

A read stays counted in the queue for five edges, against its six entries. At
150 MHz the path from the ring's fetch registers into the multiplier's first
stage is the top's tightest (+0.120 ns in the trial), and it is closed by sizing
or buffering the fetch registers at the macro pins and by placing the first
multiplier stage towards the ring. A register between fetch and multiply would
keep each read counted for six edges, so that at most six reads issue in seven
clocks, 857 dispatches per 1,000 clocks. It is therefore only a fallback, with a
seventh queue entry, about 212 scan flops and 13,400 um2. That is 2.1 points of
the top's free area, where the trial placed the top at 59.6% against its 60%
bound, so the fallback is taken only with that room shown (DR-47).

Dispatch to the channel head
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word dispatched on edge D is in the channel's pin register after D + 1 and
written into the FIFO on D + 2. The read is issued in the next cycle, its data
is registered at the macro pins after D + 4 and enters the four-word prefetch
buffer in front of the head on D + 5. A commit that leaves 12 cycles ahead of
its time therefore waits at least six cycles at an empty channel's head, so the
late threshold of 12 covers the dispatch path.

``fifo_afull`` travels from the channel's register through the top's pin
register into the dispatch decision, so up to three more words can leave for a
channel after its count reaches 16 free words. The threshold leaves 13 words of
margin.

Channel
~~~~~~~

Words leave the head in order, one per clock at most. Stage words load the
staged registers of their tone, ``ENV_WRITE`` words enter the four-entry write
queue beside the envelope engine, and an ``ENV`` stage waits for an empty queue
and then pre-reads the entries ``start``, ``start + 1`` and ``start + 2``. A
commit waits at the head until the 24-bit local time equals its time, or leaves
at once when it carries the apply-now flag or its time has passed. A commit that
starts an envelope also waits for an empty queue and a finished pre-read.

The commit's strobes are registered, and from there the tone pipeline runs in
fixed steps. Edges are counted from E0, the edge at which ``now`` becomes the
commit's time T.

.. list-table::
   :header-rows: 1

   * - Edge
     - Phase and sine
     - Amplitude and envelope
   * - E1
     - commit strobes of ``update_apply``
     - envelope start strobe
   * - E2
     - ``acc`` holds ``acc(T)``, live frequency and offset loaded
     - live amplitude and envelope enable loaded, envelope position and pair
       loaded from the staged set
   * - E3
     - ``p = acc[31:12] + offset``
     - amplitude delayed, interpolation products
   * - E4
     - fold: quadrant, index ``i``, fraction ``r``
     - amplitude delayed, ``env(T)``
   * - E5
     - ``V[i]``, ``S[i]`` and the sign from the quarter-wave tables in logic
     - amplitude times envelope, two 14 x 8 products
   * - E6
     - ``S[i] * r``
     - scaled and plain amplitude
   * - E7
     - ``s``, 17 bits signed
     - ``a``, scaled or plain
   * - E8
     - ``s * a`` in two halves, 17 x 8 each
     -
   * - E9
     - ``y = (s * a + 2^14) >>> 15``
     -
   * - E10
     - saturating sum of the tones
     -
   * - E11
     - ``sample`` port register
     -

Every staged value committed at T enters the pipeline at the step that uses it,
so all kinds show on the same edge. The live amplitude is carried down the
amplitude column with the sample of T, so a stage word that reaches the head
after the commit cannot change it.

At 150 MHz each phase accumulator takes its select from a copy of the commit
strobe, registered beside the accumulator and clocked from the accumulator's own
leaf. The select then no longer waits for the strobe's fan-out tree, and launch
and capture share almost all of their clock path. The copy loads on E1 with the
strobe, so the function and the cycle are unchanged. A product group that stays
under the global-route aim ("Speed grades") is rebalanced between its existing
stages, by recoding or by moving the first partial-product rows ahead of the
register, and never gets a stage of its own.

Envelope engine
~~~~~~~~~~~~~~~

The engine keeps a look-ahead position three samples ahead of the live one. When
its fraction carries it reads the entry two beyond the current one, so the next
entry is in hand when the live position crosses into it. The rate is at most
half an entry per clock, so at least every other cycle is free for the pre-read
and then for queued table writes, in that order. The pre-read fills the staged
set (``E[start]``, ``E[start + 1]`` and ``E[start + 2]``), and a start loads the
live pair from it on the commit's edge, so the envelope reaches the amplitude
column within its own delay. Queued writes drain only after the pre-read, so a
write that drains later and hits one of the three staged entries is copied into
the staged set as well, and a start sees every table write that came before its
commit.

Electrode bus
~~~~~~~~~~~~~

Two ``reg_slice`` stages, each a two-entry skid buffer that registers data,
valid and ready, carry the bus on ``fab_clk``. The west stage sits just east of
the west ring pair and the east stage at the east end, so the wire between them
gets a whole fabric period and no path runs pin to pin.

Latency
-------

A value committed at T shows at ``smp_data`` 12 clocks after the edge at which
``now`` becomes T. The channel takes 11 of them (E1 to E11 above), and the top's
``smp_data`` register, which takes the channel's ``sample`` register with no
logic between, takes the twelfth. The specification's limit is 16, and we
planned at most 14, so 4 clocks stay as margin. The testbench's workload and
restart runs measure 12 for frequency, phase, coherent frequency, offset,
amplitude and envelope commits on all four channels, after reset and after
restarts with and without sync.

The count is the same in both grades: 80.0 ns at 150 MHz and 88.9 ns at 135 MHz.
No stage is added for the faster grade, so software, the testbench and the
model see one block.

The figure is equal on all channels because the partition is one hardened block
and each channel passes one register at the top. It is equal after reset and
after a restart because the local time equals ``now[23:0]`` whenever a commit
can wait at the head. ``time_zero`` passes two registers (the top's dispatch
register and the channel's pin register), so the channel loads its local time
with 2 when its registered copy is high. In the two cycles before that load the
local time is stale, but a restart waits until every channel is idle, and the
first word dispatched after it reaches a head six cycles after ``now`` restarts.

Floorplan
---------

The die is near-square, with the partitions two by two about a horizontal spine
that holds the top's logic. Data converges on the die centre. AHB comes down the
north channel, dispatch and samples cross the short gap between the partitions'
inner corners and the centre of the spine, and samples leave down the south
channel.

::

                  north: AHB, fab_clk, fab_rst_n at the channel mouth
   +---------------------------------+--+---------------------------------+
   | u_chan0 (R0)                    |  | u_chan1 (MY)                    |
   | FIFO SRAMs NW       envelope NE |N | envelope NW       FIFO SRAMs NE |
   |                         pins SE |  | pins SW                         |
   +---------------------------------+--+---------------------------------+
   | RING0 (R0, pins down) |                           | RING2 (R0, pins  |
 W | band: ring registers, | west   AHB slave          | down)            | E
   | ebus in               | stage  timeline, queue,   | east stage,      |
   | RING1 (MX, pins up)   |        dispatch, samples  | ebus out         |
   +---------------------------------+--+---------------------------------+
   | u_chan2 (MX)                    |  | u_chan3 (R180)                  |
   |                         pins NE |S | pins NW                         |
   | FIFO SRAMs SW       envelope SE |  | envelope SW       FIFO SRAMs SE |
   +---------------------------------+--+---------------------------------+
         south: smp_data, smp_sync, smp_clk, smp_rst_n, test at the mouth

Vertical sizes are multiples of 15.12 um, which is four rows of 3.78 um and 36
Metal5 tracks of 0.42 um, so that rows and the reserved Metal5 tracks (every
fourth, 1.68 um apart) line up in every partition orientation. Horizontal sizes
are multiples of the 0.48 um site.

Partition
~~~~~~~~~

In R0 the two FIFO SRAMs stack at the north-west corner. The upper one is R0
with its pins down and the lower one MX with its pins up, and the 90 um band
between their pin edges holds the FIFO's write, read and prefetch registers and
the hold buffers of the macro inputs. The envelope SRAM sits at the north-east
corner with its pins down. The tones fill the south and east, next to the
partition pins at the south-east corner. Every SRAM corner is on a multiple of
1.68 um in y, so the SRAMs' own Metal5 straps stay between reserved tracks.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Value
   * - core width
     - the FIFO SRAM (702.83 um) and the envelope SRAM (236.80 um) side by side with
       their 10 um halos and a column of logic between
     - 1000.32 um
   * - core inset
     - 10 sites in x, 2 rows in y
     - 4.80 and 7.56 um
   * - macro halo
     - on every side
     - 10 um
   * - core height
     - cell area with scan flops at 52%, plus the macros with their halos, over the
       core width. At least the FIFO stack (two SRAMs, the band, a halo and 10 rows,
       411.74 um). The die height is then rounded up to 15.12 um
     - 740.88 um
   * - die
     -
     - 1009.92 x 756.00 um
   * - pins
     - all 124 on the south edge within 145 um of the south-east corner, on Metal2
       and Metal4. The east edge faces the channel, which the top needs for its own
       wires
     -

The values are those of the first channel placement (ch-01), whose synthesis
gave 249,583 um2 of cells with scan flops. The macros and their
halos block 248,440 um2, so the core height comes to 728.17 um before rounding.

Die
~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Value
   * - die margin
     - room for pin wires and the supply straps' ends, in whole sites and rows
     - 20.16 um in x, 15.12 um in y
   * - channel between partitions
     - at most 40 um, in whole sites
     - 39.84 um
   * - spine
     - the west ring pair (two SRAMs of 136.97 um, each 5.04 um from a partition)
       with a band of at least 80 um, raised to about 420 um for the top's area
       (DR-10), and one 15.12 um step more at the outline of the RTL freeze
     - 438.48 um, band 154.09 um
   * - top halo
     - around partitions and ring SRAMs, for pin escape. Every ring SRAM pin is
       on Metal2 at the pin edge and leaves straight into the rows in front
     - 4 um
   * - die
     - 2 x margin + 2 x partition + channel, and 2 x margin + 2 x partition + spine
     - 2100.00 x 1980.72 um, aspect 1.06

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower-left corner (um)
     - Pin corner
   * - ``u_chan2``
     - MX
     - 20.16, 15.12
     - NE
   * - ``u_chan3``
     - R180
     - 1069.92, 15.12
     - NW
   * - ``u_chan0``
     - R0
     - 20.16, 1209.60
     - SE
   * - ``u_chan1``
     - MY
     - 1069.92, 1209.60
     - SW

RING0 (R0, pins down) and RING1 (MX, pins up) stand at the west end of the spine
and face each other across the band. The band is an exclusive region that holds
only the registers at their pins, the tie cells of their unused pins and the
buffers that drive nothing else. RING2 stands at the east end with its pins
down. Each ring SRAM's read data registers are fixed in front of its pins, since
the data arrives 5.3 ns after the clock. Each electrode-bus stage is fenced in a
strip 100 um wide, the west one just east of the west pair and the east one at
the east edge below RING2. The timeline, prefetch queue, dispatch and sample
registers sit at the centre of the spine, between the four partition pin
corners, and the AHB slave above them at the mouth of the north channel.

The channels between the partitions carry the edge ports, both clock climbs and
the supply straps to the spine. A soft placement blockage over each channel keeps
logic out of them and still lets repair put buffers on the long runs. Each tied
SRAM pin has a tie cell of its own at the pin, because one shared tie cell made
repair carry the constant along the SRAM edge.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Placement
   * - north
     - AHB-Lite, ``fab_clk``, ``fab_rst_n``
     - 93
     - in the 39.84 um mouth of the north channel, Metal2 and Metal4, with
       ``fab_clk`` on Metal4 in its middle
   * - south
     - ``smp_data``, ``smp_sync``, ``smp_clk``, ``smp_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 93
     - in the mouth of the south channel, Metal2 and Metal4, with ``smp_clk`` on
       Metal4 in its middle
   * - west
     - ``ebus_in_data``, ``ebus_in_valid``, ``ebus_in_ready``
     - 98
     - in the ring band, Metal3
   * - east
     - ``ebus_out_data``, ``ebus_out_valid``, ``ebus_out_ready``
     - 98
     - at the same height, below RING2, Metal3

Each mouth has 83 tracks on each of Metal2 and Metal4, 166 in all, for its 93
pins. The band is 130.97 um wide inside its halos, and 98 pins at 0.84 um need
82.3 um.

Reserved tracks
~~~~~~~~~~~~~~~

Every fourth Metal5 track over the whole die is reserved for chip-level nets.
Metal5 runs horizontally at 0.42 um from the die origin, so the reserved tracks
lie at y = 1.68 m um in die coordinates. Each partition's corners and height are
multiples of 1.68 um, so its own reserved tracks, counted from its origin, land
on the die's in R0, MX, MY and R180 alike. The rules script turns them into
Metal5 blockages at each level, and no signal or power shape may sit on one.

Hand-off abstract
~~~~~~~~~~~~~~~~~

The abstract of each level that ``make handoff`` writes is cut from the routed
database as follows.

- Metal1 to Metal4 are obstructed over the whole outline.
- Metal5 is obstructed in strips between the reserved tracks, over the whole
  width and over the partitions as over the top's own rows. Each strip keeps
  0.34 um from a track's centre: half the 0.20 um minimum width and 0.24 um, the
  spacing that the kit's table asks beside a line 0.39 um or wider over a run of
  10 um or more. The strips are 1.00 um wide and run the whole outline, so the
  wider spacing applies to them.
- The supply layer (TopMetal1 in the partition, TopMetal2 at the top) keeps its
  supply pins open and is obstructed elsewhere, at the layer's spacing from the
  pins (1.64 and 2.0 um). At the top TopMetal1 is obstructed whole.
- Signal pins stay where the floorplan placed them, on Metal2 to Metal4 at the
  edges above. The partition's floorplan places each of its 124 signal pins from
  release 1.0's committed pin list, so its abstract stays release 1.0's whatever
  the netlist inside; a port that the list lacks stops the floorplan. Release
  3.0's first cut placed them from its own netlist, and 118 of them moved.

A chip wire of minimum width on a reserved track therefore meets no obstruction,
and every other Metal5 track over the outline is closed. The partition's own
abstract, which the top's flow reads, has the same strips from release 2.0 on.
Release 1.0's kept only the minimum spacing of 0.21 um beside each track (DR-41).

``make handoff-check-abstract`` runs a 0.20 um wire along every reserved track
over the outline (1,180 at the top, 451 in the partition) and fails where a
Metal5 obstruction or pin lies within the spacing that the table asks for that
shape. It also fails where Metal1 to Metal4 are open anywhere, where Metal5 is
open outside 0.34 um of a track, where a signal pin is off its planned edge or
layer, and where a supply pin has a shape off the supply layer.
``make test-handoff-check-abstract`` closes Metal5 whole in a copy of the top's
abstract, and the check fails there on all 1,180 tracks. The same check runs on
the partition's flow abstract in ``make signoff`` (``own-flow-abstract``), which
release 1.0's strips fail with 900 meetings.

Area and utilization
--------------------

Utilization is standard-cell area, with scan flops and without padding, over the
core area outside macros and their halos.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, estimate
     - Partition, measured
     - Top, estimate
     - Top, measured
   * - cells
     - 16,000 placed
     - 14,567 synthesized and 16,340 placed (ch-01), 17,226 routed (ch-09)
     - 12,000
     - 15,514 synthesized and 18,841 placed (top-02), 22,344 routed (top-09);
       16,476 synthesized, 19,752 placed and 20,981 routed (top-24)
   * - flops
     - 1,600
     - 2,124
     - 2,000
     - 3,253 (top-02), 3,546 (top-09)
   * - cell area
     - 256,000 um2
     - 249,583 um2 synthesized, 264,325 um2 placed (ch-01), 275,725 um2 routed
       (ch-09)
     - 230,000 um2
     - 318,093 um2 synthesized, 345,732 um2 placed (top-02), 395,579 um2 routed
       (top-09); 343,372 um2 synthesized, 369,245 um2 placed and 385,431 um2
       routed (top-24)
   * - SRAM area
     - 220,661 um2
     - same
     - 288,801 um2
     - same
   * - utilization
     - 52%
     - 50.7% at the floorplan, 54.2% placed (ch-01), 56.6% routed (ch-09)
     - 54%
     - 53.8% at the floorplan, 58.4% placed (top-02), 66.8% routed (top-09);
       55.1% at the start and 58.3% placed (top-24)

Runs are named as in the project's run table. Synthesized areas count scan
flops. The placed figures are before the clock tree and hold repair, and the
routed ones include both, fill aside. Between top-02 and top-09 the RTL gave each
channel its own dispatch registers, and on that RTL the starting-utilization
check reads 51.3% for the partition and 55.1% for the top (ch-13, top-19). The
top's rows outside the partitions, the ring SRAMs and their 4 um halos cover
622,905 um2 on the spine of 438.48 um.

The partition's height follows its measured area, so it starts near 52% by
construction. Padding adds two sites to each of 4,441 placed cells (the 2,124
scan flops, 2,071 ``a22oi`` and a few others), 16,116 um2 in all, which brings
the placement density over the rows to 57.5%.

At the top the spine was sized from the ring stack and the review (DR-10), not
from the estimate, which would have left it at 41%. The measured area filled the
first spine to 57.4% at the floorplan, and to 58.0% once the second review's
reset crossings were in, so the spine took the step of the RTL freeze's
outline (438.48 um). The top came out 48%
above its estimate, mainly in flops: the six-entry prefetch queue, the pending
coherent table, the snapshot with its mirrors, a dispatch register for each
channel and both bus stages.

The specification's 52% and 54% are starting figures: the scan-replaced netlist
over the free rows of the floorplan, before placement adds anything. The
starting-utilization check (``make own-utilization``) holds each level within
4 points of its figure, and both levels meet it (51.3% and 55.1%).

Placement then adds port buffers, the reset and ``scan_en`` trees, tie cells
and repair, so the placed figure lies above the starting one by design. What
bounds it is room. Global placement runs at a target density of 68%, which
counts each cell's padding, and the clock tree, hold repair, repair on the
routes and antenna diodes add cells after placement into the same rows. The
placed figure may therefore reach 68% less the padding and less what the later
stages add, both as a share of the same free area. From the routed layouts of
ch-13 and top-19:

.. list-table::
   :header-rows: 1

   * - Level
     - Free area
     - Padding
     - Added after placement
     - Bound on the placed figure
   * - ``dds_channel``
     - 491,142 um2
     - 16,116 um2 (3.3 points)
     - 9,546 um2 (1.9 points)
     - 62%
   * - ``dds_top``
     - 633,341 um2
     - 26,798 um2 (4.2 points)
     - 20,117 um2 (3.2 points)
     - 60%

The floorplan check holds the placed layout to these bounds, rounded down to
whole points. A placed figure over its bound leaves the placer short of its
target density or the later stages short of rows. The top's placed figure was
62.8% on the first spine (top-13) and 59.4% on the spine of 438.48 um (top-19).
The growth of the top's cells from synthesis to routing is broken down by class
in the run records, and the ring SRAMs' shared tie cells, the reset and
``scan_en`` trees built from full groups and area recovery after placement took
it to 58.3% (top-24), with the partition at 53.9%.

``TONES`` is set from the placed partition, counted without fill, against 16,000
cells. With ``TONES`` = 2 the first placement has 16,340 and the routed
partition 17,226. With the top's 22,344 the routed block has 91,248 cells
against the about 76,000 of the requirements. The excess is the top's, 86% over
its estimate. The rule for ``TONES`` looks at the partition alone, where two
tones come nearest 16,000, so we keep two.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen as of the sign-off runs ch-11 and top-13, which pass at both
levels with line and branch coverage of 99.8% and 99.9% at the top and 100% in
the partition. From here on an RTL change needs a reason from a report, a review
or a failing test, and the coverage run is part of CI.

The outline that the starting figures give joins the limits as a goal on the die
area of each level:

.. list-table::
   :header-rows: 1

   * - Level
     - Starting utilization
     - Outline
     - Area
   * - ``dds_channel``
     - 51.6% (planned 52%)
     - 1009.92 x 756.00 um, as built
     - 763,500 um2
   * - ``dds_top``
     - 54.8% with one more 15.12 um step of the spine
     - 2100.00 x 1980.72 um, spine 438.48 um
     - 4,159,512 um2

The top's row is worked out from the figures above: 341,220 um2 of cells over
591,763 um2 of rows, plus 30,852 um2 of rows for one step of the spine. The top
was first built on the lower spine (2100.00 x 1965.60 um, 57.7%). The fixes of
the second review (DR-17) added about 2,200 um2 of registers and took the
starting utilization on that spine to 58.0%, past the band around 54%, so the
spine was raised to this outline, which meets the goal exactly.

Spare cells and revision bits
-----------------------------

Release 2.0 carries spare cells at both levels, so that a later fix can be made in
metal alone, and eight metal-programmable bits that give ``ID[7:0]``. Both were
added to the release 1.1 function without moving the outline, the pins or the
macros.

Cluster
~~~~~~~

A cluster holds the gates that release 1.1's ECO used most, one of each, and one
scan flop with reset. Every input is held by a tie cell of the cluster, at most
eight inputs a tie, so 22 inputs need three ties. We take two tie-low cells and one
tie-high cell, so that a metal change finds both constants at hand.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Inputs and their tie
   * - inverter, buffer
     - ``sg13g2_inv_1``, ``sg13g2_buf_1``
     - low
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - high
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - low
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - A1 and A2 high, B1 low
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - A1 and A2 low, B1 high
   * - ``a22oi``, ``xnor2``
     - ``sg13g2_a22oi_1``, ``sg13g2_xnor2_1``
     - low (the second tie-low cell)
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - A0 and A1 low, S high
   * - scan flop
     - ``sg13g2_sdfrbpq_1``
     - D low
   * - ties
     - two ``sg13g2_tielo``, one ``sg13g2_tiehi``
     - 8, 8 and 6 loads

The thirteen cells cover 174.2 um2 and stand in three rows, 22.56 by 11.34 um,
each row begun and ended by a cell without padding and one site between
neighbours, so the padded masters (the flop and ``a22oi``) keep their padding
inside the cluster. Spare gate outputs are left open. The tie nets and every
spare gate are kept from repair.

The spare flop is a working register of its region. Its clock is the clock port
that most of the 16 nearest registers reach, so it lands on a leaf of that
clock's tree, its reset is the reset net that most registers of that clock use,
``SCE`` is on ``scan_en``, and it is stitched into the chain of the nearest chain
register of its clock, right behind it (never behind a synchronizer's first
stage). A register built on it later needs only D and Q moved.

Pitch and number of clusters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every logic cell must lie within about 140 um (Manhattan) of a cluster's centre.
Cells sit on the rows, so the stage samples every row every 10 um at its middle
and covers each sample within 135 um, which keeps a cell's centre within 140 um.
Manhattan circles tile the plane as a checkerboard: rows of points one pitch
apart, points two pitches apart in a row and shifted by one pitch from row to
row. The pitch is 131 um, 4 um short of the reach for a cluster's snap to sites
and rows. A grid point takes the nearest free place within half a pitch, and a
point with no row within reach is dropped. Samples still out of reach, beside
macros mostly, each get the candidate place that covers most of them, and
clusters that others make redundant are dropped. The grid's offset is tried in
eighths of a pitch, 128 trials, and the one with the fewest clusters is kept.

At the top the rows outside the partitions form the spine, the ring band and the
two channels between the partitions, whose mouths hold port buffers. The band
takes clusters in its middle rows only, since its pin-edge rows keep the ring's
read data registers, and a cluster never crosses a region's edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dds_channel``
     - ``dds_top``
   * - clusters
     - 26
     - 39
   * - spare cells
     - 338
     - 507
   * - spare area
     - 4,529 um2
     - 6,793 um2
   * - share of the routed standard-cell area (bound 1% to 2%)
     - 1.61% of 280,869 um2
     - 1.70% of 398,936 um2
   * - worst distance of a logic cell to a cluster (bound 140 um)
     - 137.4 um
     - 135.1 um

The figures are from the routed layouts that the spare-cell check reads
(``make check-spares``); the run table names the runs. A square grid of the same
reach needs twice as many points per area as the checkerboard.

The spares count in every figure of the level: cells, utilization, padding,
skew and the compliance report. At the top they take 1.1 points of the placed
figure, whose bound is 60%.

Order in the flow
~~~~~~~~~~~~~~~~~

The spares stage runs after the scan chains, on the first global placement, and
before the placement that the repairs, the reset and ``scan_en`` trees and the
clock tree build on. The clusters are fixed there, so the placer works around
them, and the trees are built with the spare flops among their loads, which
leaves each spare flop a load of its own on every tree.

Revision bits
~~~~~~~~~~~~~

``ID[7:0]`` comes from ``revision_bits``, eight pairs of a tie-high and a
tie-low cell, each bit's net on one of them (the tie-low in release 2.0). The
pairs and the bits' nets are kept from tie repair, which would otherwise put a
fresh tie beside each load and leave the partner apart. After the repairs each
pair is placed abutted, over its load in the ``ID`` read mux, and fixed, and
legalization moves the movable cells aside. A change of a bit then moves one
connection between neighbours, in Metal1 to Metal3. The spare-cell check fails a
pair whose cells are apart or not fixed, and a bit net with more or less than one
driver.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
     - Domain
   * - ``smp_clk``
     - south edge
     - 6.667 ns (150 MHz) or 7.407 ns (135 MHz), by grade
     - 40 ns
     - timeline, ring read side, dispatch, sample registers, all four partitions
   * - ``fab_clk``
     - north edge
     - 10 ns (100 MHz)
     - 40 ns
     - AHB-Lite slave, ring write side, both electrode-bus stages

The clocks are asynchronous. Setup uncertainty is 3% of the period (0.200 ns or
0.222 ns on ``smp_clk`` by grade, 0.3 ns on ``fab_clk``) and hold uncertainty
50 ps.

- ``smp_clk`` enters on Metal4 in the middle of the south channel mouth. A
  ``sg13g2_buf_16`` at the pin and one halfway up drive the climb on Metal4 to the
  centre of the spine, about 980 um. There a ``sg13g2_buf_16`` drives an H on
  Metal4 and Metal5 whose four equal legs end in a ``sg13g2_buf_8`` beside each
  partition's clock pin at its inner corner.
- Two more ``sg13g2_buf_16`` at the centre start the top's own branches. One
  clocks the read ports of the ring SRAMs, with a ``sg13g2_buf_8`` in front of
  each. The other roots the tree of the top's sample-domain registers, which is
  then lengthened until its mean arrival meets the mean arrival of the
  partitions' launch registers, those that drive a partition output. The
  partition's flow writes that figure beside its timing views at each corner,
  because a view carries only its latest register. The last step is finer than
  one ``sg13g2_buf_4`` (about 40 ps at most), and the branch is measured again
  after every chain that hangs from the climb net is in, since each chain's
  first buffer speeds the climb. Up to base layer 3 the branch was lengthened in
  ``sg13g2_buf_4`` steps to the view's latest register. That left the top's
  registers 0.28 ns behind the partitions' mean in release 2.0 (top-33) and
  0.27 ns in the trial at 6.667 ns, and every path out of a partition paid it in
  hold cells (R-12, record 027).
- ``fab_clk`` enters on Metal4 in the middle of the north channel mouth, and one
  ``sg13g2_buf_16`` at the pin drives the 770 um climb to the top of the spine
  beside the AHB slave, without a repeater, to keep the fabric latency short.
  There three branches start. One clocks the ring SRAMs' write ports, one roots the
  tree that spreads along the spine to the AHB slave and the ring write side, and
  one feeds the two bus-stage clock gates, with a ``sg13g2_buf_8`` beside each.
  Taking the gates off a leaf brings the gated registers within 0.36 ns of the
  free ones.
- These trunk cells are placed by hand and kept from the repairs. A trunk is every
  clock net that drives a clock buffer, gate or inverter, or a partition's clock
  pin, since the partition's own tree continues inside. It runs on Metal4 and
  Metal5 only. A leaf net drives only register and SRAM clock pins, at most 8 of
  them.

Inside the partition the tree is built from the ``smp_clk`` pin with a
``sg13g2_buf_16`` root, leaf clusters of 8 sinks and a skew bound of 0.15 ns.
The bound keeps the tree builder from spending skew on data paths, which would
move the port registers away from the mean arrival that the port budgets count
from.

The SRAMs' clock pins are taken off that tree. A branch of their own, two
``sg13g2_buf_16`` from the clock pin and one ``sg13g2_buf_8`` beside each SRAM,
clocks them 0.7 to 0.9 ns ahead of the registers at the slow corner (0.73 to
0.75 ns in trial-135, 0.82 to 0.84 ns in trial-150). The register tree's depth
follows the placement, and with release 1.0's pins it is nine levels deep where
it was seven, which put the SRAMs 0.94 to 0.98 ns ahead. The tree stage
therefore measures each SRAM's advance once the branches are balanced, and puts
buffers before the SRAM's own buffer, each sized towards 0.72 ns, until the
advance is 0.75 ns or less; routing adds 0.06 to 0.11 ns to it. This pays most of the SRAM
input hold (below) with setup slack that the write paths have in excess, and
gives the read paths as much, which the FIFO's reads need at 150 MHz. The top's
ring SRAMs are clocked from the branches above, their read ports about 0.5 ns
ahead of the top's sample registers and their write ports about 0.7 ns ahead of
the fabric registers (0.49 and 0.74 ns in trial-150). The ring's read branch
moves with the sample registers' aim, so the read ports keep their advance when
that aim moves earlier (DR-51). Each run record gives the advance of every SRAM.

The skew limit across the partitions is 0.7 ns, counted over the registers. We
split it as 0.15 ns inside a partition, 0.25 ns between the partitions'
insertion delay and the top's balanced tree and 0.05 ns between the legs of the
H, which leaves 0.25 ns. The SRAM branches are a deliberate offset and are left
out of that count. The flat measure traces the clock from the pin to every
register, with the partition's netlist and parasitics in all four copies.

.. list-table::
   :header-rows: 1

   * - Figure (routed top of top-09)
     - Slow corner
     - Fast corner
   * - skew over the 8,496 partition registers, midway between early and late
     - 0.143 ns
     -
   * - skew over all 11,069 registers, midway between early and late
     - 0.315 ns
     -
   * - latest late to earliest early arrival, all registers
     - 0.505 ns
     - 0.234 ns
   * - mean arrival at the partitions' and the top's registers
     - 1.83 and 1.96 ns
     -

Every figure is inside 0.7 ns. The top's own registers now sit 0.13 ns behind
the partitions', which is most of the spread, and the balance of the top's tree
is where margin can be won back.

Clock tree aims for the 150 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is fixed alongside the logic of the grade. These aims are our own and
not limits. Spread and skew are stated midway between early and late arrival,
or after pessimism removal, and never as a late launch against an early capture.
With the 5% derates two registers that both sit at 1.30 ns midway report 1.365 ns
late and 1.235 ns early, so balancing the tree wins at most about 0.08 ns on the
partition's worst groups (DR-48).

.. list-table::
   :header-rows: 1

   * - Aim
     - At the slow corner
     - Trial at 6.667 ns (record 027)
     - Release 3.0 (record 031; the first cut in records 028 to 030)
   * - spread of the partition's register arrivals, midway
     - at most 0.20 ns, gated branches (tones, envelope, commit strobes) with the
       ungated registers, and no launch among the 20 worst setup paths later
       than its capture
     - six FIFO registers on one late leaf at 1.569 ns, the next latest at
       1.353 ns, launches 0.11 to 0.21 ns after their captures
     - 0.143 ns at global route (trial-l) and 0.123 ns routed in each copy
       (top-42's skew measure), gated branches within 0.03 ns of the ungated
       mean; 9 of the 18 worst register-to-register paths launch after their
       captures, by at most 0.040 ns, so that part is not met (first cut: 0.206
       and 0.220 ns, 17 of 20 by at most 0.078 ns)
   * - top's sample registers against the partitions' launch-register mean
     - within 30 ps, with a last step of about 40 ps at most
     - 0.27 ns after the partitions' mean (2.319 against 2.045 ns, flat
       estimate), whose output registers lie 0.04 to 0.06 ns before that mean
     - 6 ps after the aim in the stage's measure (2.127 against 2.121 ns,
       top-42), the last step a sized buffer (first cut: 1 ps)
   * - hold cells at the top
     - fewer than 100, those at the SRAM inputs included
     - 402 at global route (184 in base layer 3's routed top at 135 MHz,
       top-37)
     - 19 at global route (trial-l), 25 routed (9 buffers, 16 delay cells,
       top-42) (first cut: 49 and 45)
   * - sample-clock skew over every sample register, as the skew check measures
       it
     - at most 0.55 ns, under the 0.7 ns limit
     - 0.644 ns (estimate)
     - 0.430 ns (top-42, both grades' constraints; first cut 0.441 ns)
   * - SRAM clock advance before the read registers
     - 0.7 to 0.9 ns in the partition, about 0.5 ns for the ring
     - 0.82 to 0.84 ns, 0.49 ns
     - 0.79 to 0.80 ns, 0.50 to 0.53 ns (``make sram-advance`` on ch-33 and
       top-42; first cut 0.79 to 0.81 and 0.39 to 0.49 ns)

The sample ports are timed from the ``smp_clk`` pin, because the DAC supplies
that clock beside the data. An output leaves the top's ``smp_data`` register
after the insertion delay, the register's clock-to-output and the buffered wire
down the south channel, and must reach the pin by the period less the setup
uncertainty and the 2.6 ns budget:

- 150 MHz: 6.667 - 0.200 - 2.6 = 3.867 ns,
- 135 MHz: 7.407 - 0.222 - 2.6 = 4.585 ns.

The register is a ``sg13g2_sdfrbpq_1``. The kit's slow Liberty gives its
clock-to-output as 0.29 to 0.37 ns for a clock edge of 20 to 100 ps and 2 to
10 fF of load, before the 5% late derate, and the trial at 6.667 ns read
0.34 ns, then 0.74 ns of wire and buffers to the pin (record 027). We keep the
allowance of the first plan, 0.45 ns and 1.0 ns, because the trial's wire is a
global-route estimate. The late insertion delay to the ``smp_data`` registers
must therefore stay below 3.867 - 1.45 = about 2.4 ns at 150 MHz and about
3.1 ns at 135 MHz at the slow corner. With the trial's own figures the bounds
would be 2.79 and 3.51 ns. The trial clocked those registers at 2.38 ns, at the
150 MHz bound, and the aim above moves them about 0.27 ns earlier (estimate).

At 135 MHz we planned about 1.9 ns: 0.6 ns for the climb, 0.2 ns for the H and
1.1 ns inside the partition. The routed partition measures 1.26 ns from its pin
to its registers at the slow corner, with 0.137 ns of skew and 0.080 ns among
its port registers, in its whole sign-off run ch-09. The whole tree reaches the
partitions' registers in 1.83 ns and the top's, the ``smp_data`` registers among
them, in 1.96 ns (top-09). ``smp_sync`` arrives 3.0 ns after the pin's edge, with
+1.287 ns of setup slack in release 2.0's top-31 and +1.115 ns in the trial at
6.667 ns. Its hold at the fast corner needs delay cells worth about the
insertion delay, since the budget's minimum is zero.

Boundary budgets
----------------

- Partition ports are flop to flop through the top. Each side gets 40% of the
  period and 20% stays as margin, so the partition is constrained with 60% of
  the period as external delay on every registered port, counted from the mean
  clock arrival at its registers. The top is timed with the partition's own
  timing views at each corner. The setup uncertainty and the derates come out of
  each side's 40%.

  .. list-table::
     :header-rows: 1

     * - Grade
       - External delay (60%)
       - Each side (40%)
       - Margin (20%)
     * - 150 MHz
       - 4.000 ns
       - 2.667 ns
       - 1.333 ns
     * - 135 MHz
       - 4.444 ns
       - 2.963 ns
       - 1.481 ns

- The partition's ``rst_n`` comes from the last flop of the top's synchronizer and
  gets the same external delay, so the partition's reset tree has its side's 40%
  less its recovery time. The trial at 6.667 ns kept the 4.444 ns budget and
  found this recovery the partition's tightest port (+0.162 ns), so the grade's
  4.000 ns gives it 0.444 ns back. At the top the resets and ``scan_en`` get
  buffer trees of their own, at most 8 loads a buffer, because slew repair alone
  strings chains of twenty buffers and more across the spine. The three lowest
  levels of each tree are kept from repair, the third of ``sg13g2_buf_16``, since
  its nets span a quarter of the spine: left to repair, one such net of the ring's
  read-side reset was strung with fourteen small buffers, and the ``shift`` bound
  from ``fab_rst_n`` failed at global route (DR-49).
- SRAM read data goes into a flop next to the macro pins. The kit's slow Liberty
  gives the 2P macro's read data 5.25 to 5.57 ns after its clock over the whole
  table, and 5.29 to 5.32 ns for a clock edge of about 0.1 ns and up to 10 fF,
  which is 5.56 to 5.59 ns with the 5% late derate. The read register
  (``sg13g2_sdfrbpq_1``) needs about 0.32 ns of setup for a sharp data edge and
  0.44 ns for an edge of about 0.4 ns, such as a buffer in front of it gives.
  With 5.56 ns and 0.44 ns a read leaves for its wire, before the SRAM clock's
  advance:

  - 150 MHz: 6.667 - 5.56 - 0.44 - 0.200 = 0.47 ns,
  - 135 MHz: 7.407 - 5.56 - 0.44 - 0.222 = 1.19 ns.

  At 150 MHz the advance (0.7 to 0.9 ns in the partition, about 0.5 ns at the
  ring, under "Clocks") is part of the budget. The FIFO's low read kept
  +0.765 ns in the trial with 0.82 ns of advance, so without it the read would
  miss by about 0.06 ns. The first plan's 1.4 ns at 135 MHz took the macro's
  delay without the derate.
- SRAM address and data inputs need up to 1.03 ns of hold at the slow corner with a
  slow clock edge. At both levels the early SRAM clock covers most of it, and hold
  repair after the tree adds delay with 0.1 ns of margin. In the partition the
  offset cut the worst SRAM input hold before repair from -0.374 ns to -0.043 ns,
  and the hold buffers needed from 153 to 61.
- AHB-Lite ports have 5.0 ns in and out, and electrode-bus ports 4.5 ns in and
  4.0 ns out, both counted from the mean register arrival of ``fab_clk``.
- ``fab_rst_n`` has the AHB inputs' 5.0 ns, so its recovery and removal are timed
  from the pin. Its path into the sample domain's reset synchronizer is bounded to
  one fabric period (10 ns) at both grades. ``smp_rst_n`` is asynchronous, and
  every path from its pin is bounded to one sample period of the grade (6.667 or
  7.407 ns).
- Every crossing between the clocks, from the source register to the first
  synchronizer stage or to the register it qualifies, is bounded to one sample
  period of the grade, the shorter period, in both modes.

In ``shift`` the scan ports of the top have 10 ns (a quarter of the 40 ns
period) in and out from the mean arrival of their chain's clock. The top passes
chains 0 to 7 to the partitions without a register, so a partition's scan ports
get the top's 10 ns plus 10 ns for the route from the south edge, 20 ns in all.
Both figures are the same in either grade. In ``func`` no tester reads the
chains, but the scan ports keep the same shares of the sample period: half of
it at the partition (3.333 ns at 150 MHz, 3.704 ns at 135 MHz) and a quarter at
the top for the sample-clock chains 0 to 9 (1.667 ns and 1.852 ns). The
fabric-clock chains 10 and 11 keep a quarter of 10 ns (2.5 ns) in both grades.

Flat timing across the hierarchy (``make own-flat-timing``) checks these budgets
from the other side, in both modes with each grade's constraints. The table
below is from the partition's routed netlist and parasitics in all four copies
of the routed top of top-09, at 135 MHz.

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup, slow
     - Hold, fast
   * - ``smp_clk``
     - +0.070 ns
     - +0.084 ns
   * - ``fab_clk``
     - +0.675 ns
     - +0.104 ns
   * - recovery and removal
     - +0.515 ns (+0.082 ns in ``shift``)
     - +1.096 ns (slow)
   * - crossing bounds
     - +4.345 ns
     -

The worst ``smp_clk`` path lies inside each partition copy, from the FIFO's read
index to the head's stage data, and is 0.106 ns below the partition's own
sign-off figure because the flat run extracts with the flow's slightly
pessimistic rules. Every path across a partition boundary has more slack than
that.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. The SRAMs' array
supply joins ``VDD``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - Metal1
     - rails, 0.44 um, every row
     - rails, 0.44 um, every row
   * - Metal4
     - bars 2.2 um wide under each TopMetal1 strap, 50.4 um pitch
     - bars 1.2 um wide under each TopMetal1 strap and halfway between two
       pairs, 40.32 um pitch, stopping 10 um short of the partitions' pin spans so
       that no pin is shut in
   * - Metal5
     - straps 0.84 um wide, 30.24 um pitch, and over the SRAMs every 6.72 um
     - straps 0.96 um wide in pairs 15.12 um apart, 30.24 um pitch
   * - TopMetal1
     - straps 2.2 um wide, 50.4 um pitch, which are the partition's supply pins
     - pairs 2.2 um wide and 10.08 um apart, 80.64 um pitch, one pair in the
       middle of each channel, kept off the partitions
   * - TopMetal2
     -
     - straps 4.0 um wide in pairs 20.16 um apart, 40.32 um pitch, across the
       whole die and down onto the partitions' TopMetal1. They are the block's
       supply pins

Rails sit every 3.78 um, which is every ninth Metal5 track, so one rail in four
lies on a reserved track and two more lie close enough that a TopVia1 landing
would touch one. The rails left over would all belong to one net (DR-11). The
rails therefore reach TopMetal1 through the Metal4 bars, which are tied to every
rail they cross, and the bars meet TopMetal1 only through Metal5 straps centred
halfway between two reserved tracks. A 0.84 um strap there keeps 0.32 um from
the reserved wires, and a 0.96 um strap 0.26 um, both above the 0.24 um that the
kit asks beside a wide line. Via4 and TopVia1 land only on these straps.

TopMetal2 lines keep 5 um apart wherever either is wider than 5 um and they run
side by side for over 50 um (the kit's TM2.bR), in straps, rings and pins alike.
Our lines are 4.0 um wide and at least 16.16 um apart, and there is no ring.

The static drop budget of 3% is shared as 1.5% (18 mV) in the partition and 1.5%
at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Worst static drop
     - Budget
     - Source
   * - partition
     - 18.0 mW, of which 4.4 mW in the clock network
     - 0.61 mV on ``VDD``, 0.65 mV on ``VSS`` (0.05%)
     - 18 mV
     - the partition's whole sign-off run ch-10, on the testbench's workload at
       the typical corner
   * - top
     - 102.3 mW for the block, of which 30.6 mW in the top's cells and ring SRAMs
     - 3.3 mV (0.28%) for the top's own cells
     - 18 mV
     - sign-off power and drop groups of top-10, each partition given the 17.9 mW
       that its own power run measured. The partitions' current does not reach the
       top's drop analysis. Carried by the TopMetal2 straps, 7.6 ohm end to end
       and fed from both ends, it adds about 1.2 mV by hand estimate

The channel flow's own estimate without vectors, at an input activity of 0.2,
gave 81 mW and 10.5 mV for the same layout, so the grid keeps its pitches even
for a much busier workload. ``make own-current-density`` holds the currents of
each level's drop analysis to the technology LEF's DC limits, every segment at
its net's narrowest supply shape and every via as a single cut. The partition's
worst segment carries 22% of its limit. On the signed-off layout of top-13 one
``VSS`` Metal1 segment, at (652.655, 922.320) um in the spine, read 1.04 times
its limit. Eight ``sg13g2_buf_16`` leaf buffers of the top's sample-clock tree,
about 20 uW each, stood in the two rows on that rail between taps 80.64 um
apart, and their current ran along the rail to the nearest tap. The Metal4 bars
halfway between the TopMetal1 pairs halve that span. The flow's own drop
analysis (``make top-drop``) takes the instance power of the last whole
sign-off run and gives the sign-off's rail currents on the layout of top-13.
With the extra bars (top-15) it reads 72% of the limit on ``VDD`` and 64% on
``VSS``, and the whole run of the signed-off top-19 reads 53% and 42%. The bound is cautious, since each segment is judged at the narrowest
Metal1 supply shape (0.16 um, where the rails are 0.44 um). The partitions'
current does not pass through the top's rails.

The layers' minimum densities (Metal5 35%, TopMetal1 and TopMetal2 25%) are left to
the chip's metal fill, which must keep off the reserved tracks. The blocks are
filled with plain fill cells only, since the kit's decap cells break Metal1
spacing (M1.b) beside some cells, and their DRC runs without the density rules.

Rules of the mask set
---------------------

A script at each level reads the installed kit and writes the rules that the
flow applies and that the compliance report checks. They only tighten the kit.

- Clock trunks have Metal4 as their lowest routing layer (``set_routing_layers
  -clock Metal4-Metal5``). A net into a hardened block's clock pin is a trunk, and
  only register and SRAM clock pins end one. The flow and the report find such
  pins from the block's timing view, where an SRAM is marked as a memory.
- Every cell master with five or more signal pins, counted in the cell LEF and
  checked against Liberty, gets one site of padding on each side. In this kit that
  is 19 masters: every scan flop, ``mux4``, ``a221oi``, ``a22oi``, the four-input
  gates, ``dfrbp`` and the two latches.
- Every fourth Metal5 track over the whole outline is reserved for chip-level nets,
  and becomes a blockage of the track's minimum width.

The compliance report of each routed level (``make own-compliance``) reads the
routed database and lists every clock-trunk piece below Metal4 other than pin
access (a short jog within reach of one of the net's pins), every listed cell
without a free site on each side, and every signal or supply shape on a reserved
track or within spacing of it. At the top it places the partition's Metal5
shapes in each of the four orientations, so a partition whose height or origin
leaves the grid fails there.

Resets
------

Both resets are active low. Each asserts asynchronously in its own domain, and
reaches the other domain on a clock edge. The minimum length of each is the
specification's 40 ns, four cycles of the slower mission clock.

.. list-table::
   :header-rows: 1

   * - Reset net
     - Made from
     - Reaches
   * - ``fab_rst_n``
     - the pin, used directly
     - AHB response, event words, ``IRQ_STATUS``, ``IRQ_ENABLE``, ``PUSH_ERRORS``,
       both electrode-bus stages
   * - ``smp_rst_sync_n``
     - ``smp_rst_n`` through ``reset_sync`` on ``smp_clk``
     - ``now``, dispatch registers, sync flop, the timeline's counters, the top's
       channel pin registers, ``smp_data``, all four partitions
   * - ``fab_seen_n``, ``smp_seen_n``
     - both pins ANDed, through ``reset_sync`` on each clock
     - the open flag of that side of the ring, and the next row
   * - ``fab_flush_n``
     - ``fab_seen_n`` through ``sync_2ff`` on ``fab_clk``, cleared at once by
       ``fab_rst_n``
     - ring write side, ``LEAD``, order reference, ``STATUS``, ``NOW_HI``, the fabric
       halves of both handshakes but the ``LEAD`` handshake's copy of the value,
       and the mirrors
   * - ``smp_flush_n``
     - ``smp_seen_n`` through ``sync_2ff`` on ``smp_clk``, cleared at once by
       ``smp_rst_sync_n``
     - ring read side, prefetch queue and multiplier, pending coherent times, a
       held or armed restart, the sample halves of both handshakes but the
       snapshot registers
   * - ``table_rst_n``, in each partition
     - the partition's ``rst_n`` through ``sync_2ff`` on ``smp_clk``, ``rst_n``
       itself in ``test_mode``
     - the envelope table's port registers and every register that feeds them
       directly, with the three update strobes that drive the engine
       (``stage_envelope``, ``table_write``, ``envelope_start``)

A reset that crosses into a running domain must not clear part of that domain's
registers between two edges. If ``fab_rst_n`` cleared the read pointer or the
prefetch queue asynchronously, a dispatch register that keeps running on
``smp_rst_sync_n`` could take a half-cleared word, or go metastable, and send it to
a channel. The seen nets therefore catch the other domain's reset at once, so that
it is kept while a clock is stopped, and the flush nets hand it on at an edge, two
flops later. Static timing then covers the flush like any other register output.

- ``fab_rst_n`` alone resets the fabric domain and empties the ring and everything
  fetched from it on both sides, a restart that waits at the head included. The
  AHB slave leaves reset with the pin and the fabric's flush net four edges later,
  so a push or ``LEAD`` write in the first cycles still finds the ring closed.
  ``now`` and the channels keep running, and words already dispatched still apply.
  The channels' late counters keep counting, so ``LATE``\ n shows them again at the
  first snapshot after the reset.
- ``smp_rst_n`` alone resets the time base, dispatch and every channel, empties the
  ring on both sides and clears ``LEAD``, ``STATUS`` and the mirrors. The AHB slave
  keeps answering, and the fabric-only registers keep their values.
- Together they reset everything, in either order of release.

Each side of the ring has an open flag, which either seen net clears at once and
which rises two edges after that side's flush ends. The fabric side's flag reaches
the sample side (``fabric_open``) through the three flops of ``sync_3ff``, as the
write pointer does. The sample side's flag reaches the fabric side (``ring_open``)
through three flops and one more register, as the read pointer does through its
``sync_3ff`` and ``rd_ptr_fab``. The fabric side takes pushes and ``LEAD`` writes
only while it sees the sample side's flag, and the sample side fetches only while
it sees the fabric side's flag, so a stopped clock on either side keeps the ring
closed. The ring's Gray pointers cross through three flops, one more than the
flushes, so a pointer cleared by the other side's reset arrives no earlier than
the flush that stops this side reading it.

A flush lasts at least two edges and its flag rises two edges after it ends, so
with both clocks running a cleared pointer has stood for at least four edges of
its own clock when the flag rises, and the edge that takes the flag takes the
settled pointer as well. With the receiving clock stopped, the flag and the
cleared pointer wait at its synchronizers and enter them on the same edge. Each
then passes as many registers as the other, so the flag never arrives ahead of
the pointer, whichever clocks stood and in whatever order.

The handshakes keep to the same rule. The sample side takes a snapshot or a
``LEAD`` value only while it sees ``fabric_open``, and the fabric side lands a
snapshot, or counts a ``LEAD`` acknowledgement in ``lead_busy``, only while it sees
``ring_open``. Neither half therefore takes the other's stale or cleared state as
a transfer before that half has been flushed too. Two registers hold their values
through a reset for this:

- The snapshot (``snap_*``) has no reset, because a toggle may be in flight when a
  reset comes and the fabric side can still land it on its next two edges. The
  acknowledgement's synchronizer resets to 1 against ``req``'s 0, so that a reset
  between two edges can only close the snapshot's clock gate, never open it.
- The ``LEAD`` value crosses from the handshake's own copy (``lead_held``), which is
  loaded with the write and never reset, so that a fabric reset cannot change it
  while the sample side may still be taking it. Software reads the slave's
  register, which ``fab_flush_n`` resets.

After either reset the mirrors read 0 until the first snapshot taken with both
sides open lands, also while ``smp_clk`` stands, and ``lead_busy`` reads 0. After
``smp_rst_n`` alone the counters are cleared with the mirrors, so no snapshot
sets ``IRQ_STATUS`` bits 2 to 4 for the reset.

The envelope SRAM keeps its table through a reset, and its inputs have setup and
hold windows against its clock, so they must not change between two edges. In
each partition the port registers, every register that feeds them directly (the
queue's pointers and count, the pre-read state, the staged start and the look-ahead
position with its rate and limit) and the three update strobes that drive the engine
therefore take ``table_rst_n``, which asserts and releases two ``smp_clk`` edges
after ``rst_n``. The queue's entries and the write data have no reset, since each is
read only while it is valid. The port registers then change only just after an edge,
also when ``smp_rst_n`` falls between two, and the rest of the engine keeps
``rst_n``, so that synthesis still gates its load-enable banks. A write already in the engine's queue may still
drain in those two edges, and the table keeps every entry. The copy is released
long before an update word can reach the engine, since the ring stays closed until
both flushes have ended. The ring and FIFO SRAMs need no such copy, because they
are emptied with their pointers.

After the later release each flush net ends on the fourth edge of its clock,
whichever reset is released last, and the sample side's flag rises on the sixth
``smp_clk`` edge. The flag's synchronizer on the fabric side leaves its flush on
the fourth ``fab_clk`` edge and takes the flag on the first edge after both, and
``ring_open`` is loaded three edges after that. It therefore rises on the fourth
``fab_clk`` edge after the flag, or on the eighth after the release if that is
later, which at the mission clocks it usually is. With one edge of capture
uncertainty in the reset synchronizer that sees an asynchronous release and one
in the flag's synchronizer, the worst case is the later of 7 ``smp_clk`` plus
5 ``fab_clk`` cycles and 9 ``fab_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Grade
     - Worst case
     - 6 ``smp_clk`` plus 6 ``fab_clk``
   * - 150 MHz
     - 96.7 ns
     - 100.0 ns
   * - 135 MHz
     - 101.9 ns
     - 104.4 ns

The specification's bound of 6 ``smp_clk`` plus 6 ``fab_clk`` cycles therefore
holds at both grades. At other frequencies it holds while ``smp_clk`` runs at one
to two times the ``fab_clk`` frequency, and outside that range the edges above
give the time. Until ``ring_open`` rises every push and ``LEAD`` write gets an
ERROR response, so no port takes a transfer while the logic behind it is in reset.

Clock gating
------------

Base layer 4 gates the load-enable banks at both levels. A register that holds
its value draws nearly as much power as one that changes, because its clock pin
and the leaf buffers above it switch on every edge. Every gate is a
``sg13g2_slgcp_1``, the kit's only clock gate. The RTL places its own gates through the ``clock_gate``
wrapper, and synthesis infers the rest. Every gate's ``SCE`` is on ``scan_en``.

Where the banks are gated
~~~~~~~~~~~~~~~~~~~~~~~~~

- In the partition, synthesis gates every load-enable bank of four bits or more,
  apart from the banks behind the RTL's own gates, with up to 256 bits behind one
  gate. The kit's fanout limit of eight splits the larger banks, which gives 80
  gates over 604 bits, mostly of seven or eight flops, among them the FIFO's read
  buffer and the staged tone values. It gates no bank whose enable reads a register
  behind the table reset's test-mode multiplexer, so the RTL gates the envelope's
  write queue, write data, staged entries and staged envelope (192 bits). The 38 bits in sets of fewer than four keep their load enables. Left to
  cost and drive, synthesis made gates of four or five flops (170 in trial-p,
  record 032), which drew 1.1 mW more a partition at global route (record 033).
- At the top, synthesis gates the fabric slave's banks in the same way, 21 gates
  over 155 bits with up to eight flops each. It gates no register
  whose clear comes from another register. The top's sample-domain registers and
  the fabric mirrors are cleared through a reset synchronizer (``smp_flush_n``,
  ``smp_rst_sync_n`` or ``fab_flush_n``), and the snapshot has no reset, so the RTL
  gates those banks through the wrapper, each with the bank's whole load enable.

The RTL's gates are these, with the flop counts of trial-p's gate report and, for the envelope's banks, of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 8 26 8 30

   * - Gate
     - Count
     - Bank
     - Flops a gate
     - Enable
   * - ``g_tone[t].u_tone.u_clock_gate`` (partition)
     - 2
     - sine table to amplitude multiply, with the amplitude delay
     - 264
     - live amplitude not zero, or within ``LATENCY`` (12) clocks of a commit, so
       that a zero amplitude flushes through to the sample
   * - ``u_envelope.u_clock_gate`` (partition)
     - 1
     - look-ahead and live position, entry pair, interpolation
     - 238
     - a start, a moving look-ahead position, or within 8 clocks of the stop
   * - ``u_envelope.g_queue[k].u_entry_gate`` (partition)
     - 4
     - one entry of the envelope's write queue
     - 24
     - an ``ENV_WRITE`` word enters that entry
   * - ``u_envelope.u_data_gate`` (partition)
     - 1
     - the table port's write data
     - 16
     - a queued write leaves for the table (``queue_pop``)
   * - ``u_envelope.u_entry_0_gate`` to ``u_entry_2_gate`` (partition)
     - 3
     - one staged entry of the pre-read
     - 16
     - its pre-read result returns, or a drained write hits its address
   * - ``u_envelope.u_staged_gate`` (partition)
     - 1
     - the staged envelope (start, limit, rate)
     - 32
     - an ``ENV`` stage word
   * - ``u_ebus_west.u_data_gate``, ``u_ebus_east.u_data_gate`` (top, ``fab_clk``)
     - 2
     - main and skid data registers of the electrode-bus stage
     - 192
     - the main register is free or the skid register empty, so that
       ``in_valid`` reaches only the control flops
   * - ``u_timeline.g_pending_chan[c].g_pending_tone[t].u_gate`` (top, ``smp_clk``)
     - 8
     - ``pending_time`` of one channel and tone
     - 48
     - a frequency event with the coherent flag fetched for that channel and tone
   * - ``u_timeline.g_entry[i].u_gate`` (top, ``smp_clk``)
     - 6
     - one prefetch queue entry (``queue_time``, ``queue_chan``,
       ``queue_restart``, ``queue_word``)
     - 115
     - the entry is written (``stage2_valid`` and ``write_select[i]``)
   * - ``u_timeline.g_dispatch[c].u_gate`` (top, ``smp_clk``)
     - 4
     - one channel's dispatch word in ``upd_word``
     - 64
     - a word goes to that channel (``go`` and ``head_chan`` equal to c)
   * - ``u_snapshot.u_snap_gate`` (top, ``smp_clk``)
     - 1
     - the snapshot (``snap_*``)
     - 242
     - a snapshot is taken, the edge that toggles ``req`` (``fabric_open``, and
       ``ack_smp`` equal to ``req``)
   * - ``u_snapshot.u_mirror_gate`` (top, ``fab_clk``)
     - 1
     - the fabric mirrors (``mirror_*``)
     - 242
     - a snapshot lands (``land``)

Each of the top's twenty gates in the timeline and the snapshot stands in the RTL
with the line of release 3.0's power breakdown that called for it. Their flops
load on every edge that the gate passes, so they need no multiplexer of their own.
An inferred gate takes its bank's load enable, and synthesis drops the bank's
multiplexers.

The enable of every gate must meet the gate's setup and hold at both grades, at
the slow and the fast corner. Each level's sign-off timing checks them as
clock-gating checks. In trial-p at global route the worst setup was +1.238 ns in
the partition (``u_envelope.look_position[0]`` into an inferred gate) and
+1.137 ns at the top (``u_timeline.read_select[2]`` into ``g_dispatch[2]``), and
the worst hold +0.301 and +0.287 ns. In release 4.0 the worst setup is +1.230 ns
in the partition and +0.900 ns at the top at 150 MHz (+1.948 and +1.283 ns at
135 MHz), and the worst hold +0.315 and +0.373 ns (record 034).

Registers without a gate
~~~~~~~~~~~~~~~~~~~~~~~~

- Synchronizer stages (``sync_2ff``, ``sync_3ff``, ``reset_sync``). They take
  their input on every edge, so that a crossing settles in a known number of
  cycles.
- The phase accumulators. Each advances on every edge, so a gate would never
  close.
- Registers that load on most edges of the workload: the timeline's
  ``stage1``/``stage2`` words and the dispatch counter at the top, and in the
  partition ``update_word``, the FIFO's read data and the head's stage data. A
  gate there would seldom close. Whether a sparser workload leaves the stage
  words idle often enough for a gate to gain has not been measured.

Gates in the tree
~~~~~~~~~~~~~~~~~

In the partition the tree builder takes every gate into its tree. In trial-p the
three RTL gates sat three or four buffers below the clock pin with 51 to 64
buffers behind each, and the inferred gates six to eight levels down, as deep as
the leaf clusters, with one to three buffers behind each. The gated registers
count in the aims under "Clock tree aims for the 150 MHz grade" like the free
ones: a spread of at most 0.20 ns midway at the slow corner, and no launch among
the 20 worst setup paths later than its capture in midway figures.

The tree builder sizes a leaf by its load, so the small clusters behind a gate get
``sg13g2_buf_2`` leaves, whose delay grows steeply with the input edge. In trial-p
the envelope product launched from such a leaf at 1.53 ns and was captured from a
``sg13g2_buf_8`` leaf at 1.35 ns behind the same gate. The tree stage therefore
gives each leaf behind a gate that clocks a register of the 40 worst setup paths the
drive of the strongest leaf at the other ends of its paths, counting the free
leaves where there are any, and gives each launch leaf of those paths the drive of
its capture leaves. No leaf is made weaker (DR-56). Each run record lists the 20
worst paths with both leaves. The partition's repairs aim at +0.45 ns at the tree
and global-route stages, since the flat check reads the partition's paths 0.11 to
0.13 ns lower (DR-55).

At the top a gate with more sinks than one leaf buffer may drive (eight) gets a
branch of its own from its clock's spine, with a ``sg13g2_buf_8`` beside the gate
and a tree behind it. These are the 22 RTL gates, hung eight at most from each
branch root. A gate with eight sinks or fewer, as every inferred gate is, stays a
sink of its clock's register tree and drives one ``sg13g2_buf_8`` at the middle of
its flops: driving seven or eight flops itself, the gate gave them a 0.30 ns edge
at the typical corner, against the sign-off's 0.15 ns (DR-59).

- Sample branches. Each branch is aimed on its own registers. In trial-p the
  free branch was aimed on the mean of every sample register, gated ones
  included, which left the free registers 99 ps after the aim while the mean met
  it (DR-54). Once every branch and every chain is in and the repairs are done,
  the tree stage measures each sample branch, the free one and each gated one,
  against the partitions' launch figure on a fresh global route, and brings it
  back by whole buffers in up to four passes, each chain buffer legalized before
  it is measured. Hold is repaired once after the passes, the branches are
  measured again, and each is trimmed by sizes alone in a last step of at most
  40 ps. The stage fails where any branch ends more than 30 ps from the aim, and
  ``cts/branches.rpt`` lists every branch.
- South mouth. The 64 sample outputs and the control trees take most vertical
  Metal4 tracks of the south mouth. The nets from the sample output registers to
  their pins are held to Metal2 and Metal3, and each leaf of a tree net that
  reaches 100 um or more into the mouth sits beside that net's driver, so that the
  long wire there is a leaf and not a trunk.
- Fabric branches. A gated branch that comes out early is delayed to the free
  fabric registers. The free ones are never delayed for a gated one, because
  every fabric budget and the reset paths from ``fab_rst_n`` count from their mean
  arrival.

The top keeps fewer than 100 hold cells and a sample-clock skew of at most
0.55 ns at the slow corner. The SRAMs keep their advance, 0.7 to 0.9 ns in the
partition and about 0.5 ns for the ring.

``sg13g2_slgcp_1`` cannot be resized. Driving about eight flops and their wire
(39 fF) it takes about 0.33 ns with a 0.26 ns edge at the slow corner, so a gate on
a whole bank needs buffers behind it, and those make its output a trunk (DR-59).
Left to cost and drive, synthesis gives four or five flops a gate. A trial with
up to 256 bits behind one gate (``make trial-bank-gates``) was compared with it at
global route on power, trunks, hold cells, timing and the gate's own delay and
slew (record 033). Its gates take seven or eight flops, since the fanout limit of
eight splits larger banks, with one or two buffers behind most of them. They drew
1.1 mW less a partition (16.2 against 17.4 mW), made 107 trunks of gate inputs
against 173, and gave a sharper edge (worst 0.158 against 0.198 ns), at 0.09 ns
of the partition's setup, which stays above its aim. The released flow keeps the
whole-bank gates.

Trunk rule at a gate
~~~~~~~~~~~~~~~~~~~~

A gate is a clock cell, so the net into its clock pin is a trunk and is held to
Metal4 and Metal5, together with any register clock pins that share the net. The
gate's output net is a trunk where it drives buffers, and a leaf where it drives
flops alone. In trial-p every partition gate and the 22 branch gates at the top
drove buffers, and the 35 small gates at the top drove flops alone. The trunks grew
from 117 to 327 in the partition and from 171 to 309 at the top. Release 4.0 keeps
them as a recorded cost (DR-57). The compliance check classes the nets in the same
way, runs on both routed layouts, and every fourth Metal5 track stays free.

Scan with gates
~~~~~~~~~~~~~~~

The wrapper ties each RTL gate's ``SCE`` to ``scan_en``. Synthesis ties the test
enable of each gate that it infers low, and the layout's scan stage joins it to
``scan_en`` and removes the tie cells. In ``shift`` every gate is therefore open,
and every flop behind a gate shifts on each edge.

The flops behind each gate form a run of their own in their clock's chain, after
the free flops. A scan link between a gated bank and a free flop has no logic
between them to cover the difference of their branches at the fast corner. In
trial-o, before this order, the top needed 428 hold cells, 333 of them on scan
inputs in the timeline.

A gate opens in ``shift`` where the ungated source holds its bank, so the proof of
the gated RTL against its source commit holds ``scan_en`` at 0 and takes the
library's gates as enables (DR-58). It must be seen to fail on a gate whose enable
lacks one term. Every routed netlist is still proved equal to its own RTL.

Power by grade
~~~~~~~~~~~~~~

Power is the sign-off's ``power_mw`` on the workload at the grade's period at the
typical corner. The block's figure counts each partition through
``power.macro_mw``, the partition's signed-off figure at the same grade rounded up
to 0.1 mW, so it is an estimate. The limits are base layer 4's goals.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Grade
     - Release 3.0
     - Limit
     - Release 4.0
   * - ``dds_channel_150``, one partition
     - 150 MHz
     - 21.2 mW (ch-33)
     - 18.0 mW
     - 16.1 mW (ch-39)
   * - ``dds_top_150``, the block
     - 150 MHz
     - 119.2 mW (top-42)
     - 95.0 mW
     - 86.9 mW (top-49)
   * - ``dds_channel``, one partition
     - 135 MHz
     - 19.1 mW (ch-34)
     - 16.3 mW
     - 14.5 mW (ch-40)
   * - ``dds_top``, the block
     - 135 MHz
     - 108.4 mW (top-43)
     - 86.5 mW
     - 79.1 mW (top-50)

The trial took the block from 120.8 to 90.8 mW at global route at 150 MHz in the
sign-off's count, a partition from 21.4 to 17.2 mW and the top's own cells from
35.1 to 22.1 mW (trial-q against trial-p, record 032). Power by class is compared
in that record's classes, which sort the cells by their function, so release
3.0's clock tree at the top counts 639 buffers and 10.4 mW. We aim at 17.0 mW a
partition and 90 mW for the block at 150 MHz. These aims are our own, not limits.

Gating cost the trial some timing, so release 4.0 has aims of its own for judging
ideas, beside the sign-off's limits:

- The flat check's worst path lies inside a partition copy, 0.11 ns (release 3.0)
  to 0.13 ns (trial-p) below the partition's own figure. A partition change is
  therefore judged by the flat reading of its paths, and the partition's own aims
  are +0.43 ns at global route and +0.18 ns at sign-off (DR-55).
- At global route, +0.30 ns at the top and in the flat estimate, and ``shift``
  met at both levels.
- At sign-off, +0.05 ns of setup at 150 MHz at the top and in the flat check,
  every hold and recovery check met at both grades, and placed utilization under
  62% in the partition and 60% at the top.

Scan
----

Every flop is scan-replaced after the floorplan, and the chains are stitched by
location after the first global placement, in 40 um strips from the east edge,
up one strip and down the next. Each chain holds flops of one clock only, so no
lockup latch is needed, and no chain ends on the first stage of a synchronizer.
In ``shift`` the tester drives both clock ports at 25 MHz with ``scan_en`` and
``test_mode`` high, and ``test_mode`` bypasses the reset synchronizers so that
the tester holds the resets. SRAM BIST inputs are tied off, and ``A_DLY`` and
``B_DLY`` are tied high. ``scan_en`` gets a buffer tree of its own at each
level.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops per chain
   * - 0 to 7 (chain ``2n+k`` is chain k of ``u_chan``\ n)
     - partition
     - ``smp_clk``
     - 1,075 and 1,077
   * - 8, 9
     - top
     - ``smp_clk``
     - 1,304 and 1,310
   * - 10, 11
     - top
     - ``fab_clk``
     - 505 and 504

The counts are traced from the routed netlists of release 2.0 (ch-22 and top-31),
spare flops included. The longest chain sets the load time, 1,310 cycles or
52.4 us at 25 MHz. The scan shift check shifts a
pattern through all twelve chains of the routed top with the resets held and finds
every bit after exactly its chain's length.
