Trestle-DDS plan
================

Trestle-DDS is the RF sequencing core of the ion-trap control chip, in IHP
SG13G2. A host on the AHB-Lite fabric writes timestamped events into a 256-entry
ring. The timeline on the 135 MHz sample clock hands each event ahead of its time
to one of four channel partitions, and each channel applies its staged values on
the exact cycle of a commit and sums its tones into one signed 16-bit sample per
clock. The top also carries the neighbouring electrode-waveform block's 96-bit bus
from the west edge to the east edge.

Behaviour at the ports and registers is specified in *Trestle-DDS interface*. This
note is the rest of the specification: how the block is built, placed, clocked,
reset, tested and powered.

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
     - AHB-Lite slave, event ring (three ``sram_2p_256x32``), timeline with phase
       multiplier and dispatch, sample registers, two electrode-bus slices
   * - channel partition
     - ``dds_channel``
     - ``u_chan0`` to ``u_chan3``
     - ``smp_clk``
     - update FIFO (two ``sram_2p_256x32``), update apply, ``TONES`` tones, envelope
       engine (one ``sram_1p_256x16``), tone sum

The partition is hardened once and placed four times. ``TONES`` is 2 (the two
motional sidebands) and is set from the placed cell count, as described under
Area and utilization. ``dds_top`` instantiates the partition without a parameter
override, so the package value is the only one.

Partition ports
~~~~~~~~~~~~~~~

Every functional port is registered at the pin on both sides of the boundary. The
reset, ``scan_en``, ``test_mode`` and the scan ports are exempt, because a pin
register would put shift data on an asynchronous reset or on the shift enable.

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
     - sample clock, pin at the partition's inner corner
   * - ``rst_n``
     - in
     - 1
     - no
     - the top's synchronized sample reset, used as it arrives
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - no
     - scan shift enable (also every clock gate's override), test mode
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

That makes 124 partition pins, of which 116 are registered.

Pipelines
---------

Every stage holds about 5 ns of logic, so that it closes in the 7.407 ns period at
the slow corner (1.08 V, 125 C) with scan flops, 0.222 ns of setup uncertainty and
5% derate. A 32-bit adder with a 2:1 mux fits in one stage, and a 17 by 14 bit
multiply takes two.

Event path in the top
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Registers and logic
   * - push
     - ``fab_clk``
     - AHB data phase of the ``EVENT2`` write. Opcode, order and ring checks, ERROR
       or push
   * - store
     - ``fab_clk``
     - the three ring SRAMs written at one address, write pointer and its Gray copy
       advanced
   * - cross
     - ``smp_clk``
     - Gray write pointer through ``sync_2ff`` (two flops). An entry is read only
       after its pointer has crossed, so never in the cycle it is written
   * - read
     - ``smp_clk``
     - read enable at the read pointer, data one clock later, registered at the
       macro pins
   * - multiply
     - ``smp_clk``
     - prefetch queue in line with the phase multiplier (``f * time[31:0]`` modulo
       2^32, three or four stages), one event per clock
   * - match
     - ``smp_clk``
     - head event against the registered ``now + LEAD`` and its channel's
       ``fifo_afull``. Lateness in 48 bits, coherent pending time, restart
   * - dispatch
     - ``smp_clk``
     - one registered update word per clock to one channel, and ``time_zero`` to
       all four

A word dispatched on edge D is in the channel's pin register after D + 1, written
into the FIFO on D + 2, read on D + 3 and in the head register after D + 4. A commit
that leaves with its time 12 cycles ahead therefore waits at least seven cycles at
an empty channel's head, so the late threshold of 12 covers the dispatch path.

``fifo_afull`` travels from the channel's register through the top's pin register
into the dispatch decision, so up to three more words can leave for a channel after
its count reaches 16 free words. The threshold leaves 13 words of margin.

Channel
~~~~~~~

Words leave the FIFO head in order, one per clock at most. Stage words load the
staged registers of their tone, ``ENV_WRITE`` words enter the four-entry write
queue beside the envelope engine, and an ``ENV`` stage waits for an empty queue and
then pre-reads the start pair. A commit waits at the head until the 24-bit local
time equals its time, or applies at once when it carries the apply-now flag or its
time has passed.

The tone pipeline then runs in fixed steps from the edge E0 at which ``now``
becomes the commit's time T. Every value committed at T, whichever kind, enters
the pipeline at the step that uses it, so all kinds show on the same edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Contents
   * - E1
     - live registers, accumulator
     - commit applied: frequency, offset, amplitude, envelope enable and the
       staged pair. ``acc`` holds ``acc(T)``
   * - E2
     - phase
     - ``p = acc[31:12] + offset``
   * - E3
     - fold
     - quadrant ``q``, table index ``i``, fraction ``r``
   * - E4
     - table
     - ``V[i]`` and ``S[i]`` from the quarter-wave tables in logic
   * - E5
     - slope
     - ``S[i] * r``
   * - E6
     - sine
     - ``m`` and its sign, the 17-bit signed ``s``
   * - E7
     - amplitude, first half
     - partial sums of ``s * a``
   * - E8
     - amplitude
     - ``y = (s * a + 2^14) >>> 15``
   * - E9
     - sum
     - sum of the tones' ``y``
   * - E10
     - saturate
     - sum clipped to -32768 and 32767
   * - E11
     - ``sample`` port
     - the channel's output register

The amplitude ``a`` is the tone's own or its own times the envelope, computed
alongside steps E2 to E6 from the envelope's staged pair, so the envelope path
adds no step. The amplitude committed at T is carried with the sample of T down to
E7, so a stage word that reaches the head after the commit cannot change it.

Electrode bus
~~~~~~~~~~~~~

Two ``reg_slice`` stages, each a two-entry skid buffer that registers data, valid
and ready, carry the bus on ``fab_clk``. The west stage sits just east of the west
ring pair, the east stage beside the third ring SRAM, so the wire between them
gets a whole fabric period and no path runs pin to pin.

Latency
-------

A value committed at T shows at ``smp_data`` 12 clocks after the edge at which
``now`` becomes T. The channel takes 11 of them (E1 to E11 above), and the top's
``smp_data`` register, which takes the channel's ``sample`` register with no logic
between, takes the twelfth. The specification's limit is 16, and we planned at most
14, so 4 clocks stay as margin.

The figure is equal on all channels because the partition is one hardened block
and every channel's ``sample`` path to the pins passes one register at the top.
It is equal after reset and after a restart because the local time equals
``now[23:0]`` whenever a commit can wait at the head. ``time_zero`` passes two
registers (the top's output register and the channel's pin register), so the
channel loads its local time with 2 when its registered copy is high. A restart
waits until every channel is idle, so no commit is compared in the two cycles
before that load.

Floorplan
---------

The die is near-square, with the partitions two by two about a horizontal spine
that holds the top's logic. Data converges on the die centre: AHB comes down the
north channel, dispatch and samples cross the short gap between the partitions'
inner corners and the centre of the spine, and samples leave down the south
channel.

::

                  north: AHB, fab_clk, fab_rst_n at the channel mouth
   +--------------------------------+--+--------------------------------+
   | u_chan0 (R0)                   |  | u_chan1 (MY)                   |
   | FIFO SRAMs NW       envelope NE|N | envelope NW       FIFO SRAMs NE|
   |                       pins SE  |  |  pins SW                       |
   +--------------------------------+--+--------------------------------+
   | RING0 (R0, pins down)  |          AHB slave       | RING2 (R0,     |
   | band: ring registers   |  west    timeline        |  pins down)    |
 W | ebus in                |  stage   multiplier  east| ring registers | E
   | RING1 (MX, pins up)    |          dispatch   stage| ebus out       |
   |                        |          sample registers|                |
   +--------------------------------+--+--------------------------------+
   | u_chan2 (MX)                   |  | u_chan3 (R180)                 |
   |                       pins NE  |S |  pins NW                       |
   | FIFO SRAMs SW       envelope SE|  | envelope SW       FIFO SRAMs SE|
   +--------------------------------+--+--------------------------------+
        south: smp_data, smp_sync, smp_clk, smp_rst_n, test at the mouth

Sizes
~~~~~

Every vertical size is a multiple of 15.12 um, which is four rows of 3.78 um and
36 Metal5 tracks of 0.42 um, so that rows and the reserved Metal5 tracks (every
fourth, 1.68 um apart) line up in every partition orientation. Horizontal sizes
are multiples of the 0.48 um site.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Derivation
   * - partition outline
     - 1000.32 x 725.76
     - width from the FIFO SRAM (702.83) beside the envelope SRAM (236.80) with a
       60 um gap for routing and taps. Height from 52% utilization (below)
   * - channels between partitions
     - 39.84
     - at most 40 um, in whole sites
   * - die margin
     - 20.16
     - room for the supply ring and for pin wires that run to a channel mouth
   * - spine
     - 423.36
     - the west ring stack (two SRAMs of 136.97, an 83.16 band, halos) with rows
       below it, and the spine area kept from the review of the first floorplan
   * - die
     - 2080.80 x 1915.20
     - aspect 1.09

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower-left corner (um)
     - Pin corner
   * - ``u_chan2``
     - MX
     - 20.16, 20.16
     - NE
   * - ``u_chan3``
     - R180
     - 1060.32, 20.16
     - NW
   * - ``u_chan0``
     - R0
     - 20.16, 1169.28
     - SE
   * - ``u_chan1``
     - MY
     - 1060.32, 1169.28
     - SW

Partition
~~~~~~~~~

In R0 the two FIFO SRAMs stack at the north-west corner. The upper one is R0 with
its pins down and its top edge on the outline, the lower one MX with its pins up,
and the 83.16 um band between their pin edges holds the FIFO's write, read and
pointer registers and the hold buffers of the macro inputs. The envelope SRAM sits
at the north-east corner with its pins down, 60.69 um east of the FIFO stack. The
tones fill the south and east, next to the partition pins at the south-east
corner. The 124 pins sit within 150 um of that corner, on Metal2 and Metal4 along
the south edge and on Metal3 along the east edge.

Macros keep a 5 um halo on every side that faces rows and sit flush with the
outline elsewhere, because rows narrower than 14 um beside a macro get no taps.
SRAMs never face each other back to pins.

Spine
~~~~~

The west ring pair mirrors the partition's FIFO stack. RING0 (R0, pins down) sits
5 um below the spine's top edge, RING1 (MX, pins up) 83.16 um below it, and 61.26
um of rows remain under RING1. The band between them holds only the ring's read
and write registers and their hold buffers. The electrode bus enters the west
edge in that band on Metal3, 98 pins at 0.84 um, which is 82.3 um. RING2 sits at
the east end with its pins down, and the east stage and the ``ebus_out`` pins lie
below it. The timeline, phase multiplier, dispatch and sample registers sit at
the centre, between the four partition pin corners, and the AHB slave above them
at the mouth of the north channel.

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
     - centred on the north channel, Metal2 and Metal4
   * - south
     - ``smp_data``, ``smp_sync``, ``smp_clk``, ``smp_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 93
     - centred on the south channel, Metal2 and Metal4
   * - west
     - ``ebus_in_data``, ``ebus_in_valid``, ``ebus_in_ready``
     - 98
     - in the west band, Metal3
   * - east
     - ``ebus_out_data``, ``ebus_out_valid``, ``ebus_out_ready``
     - 98
     - under RING2, Metal3

93 pins at 0.96 um on two layers need 45 um, a little more than the 39.84 um
mouth, so the outer pins sit over the die margin and turn into the channel on
Metal3. Each channel then carries its 93 wires on 166 vertical Metal2 and Metal4
tracks.

Reserved tracks
~~~~~~~~~~~~~~~

Every fourth Metal5 track over the whole die is reserved for chip-level nets.
Metal5 runs horizontally at a 0.42 um pitch from the die origin, so the reserved
tracks lie 1.68 um apart in die coordinates. Each partition's origin and height
are multiples of 1.68 um (20.16 um and 725.76 um), so its own reserved tracks,
counted from its origin, land on the die's in R0, MX, MY and R180 alike. No signal
or power shape of either level, fill included, may sit on a reserved track.

Area and utilization
--------------------

Utilization is standard-cell area, with scan flops and without padding, over the
core area outside macros and their halos.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - cells (estimate)
     - 16,000
     - 12,000
   * - flops (estimate)
     - 1,600
     - 2,000
   * - cell area (estimate)
     - 256,000 um2
     - 230,000 um2
   * - SRAM area
     - 28,127 + 2 x 96,267 um2
     - 3 x 96,267 um2
   * - core area outside macros and halos
     - 491,467 um2
     - 562,386 um2 (spine)
   * - starting utilization
     - 52.1%
     - 40.9%

In the partition the outline height comes from the 52% target. The outline is
726,000 um2, the macros take 220,660 um2 and their halos 13,865 um2, which leaves
491,467 um2 for 256,000 um2 of cells. Padding on every cell with five or more
signal pins adds about 2,500 cells of 3.63 um2 each, so the placement density is
about 54%.

At the top the spine's height is held by the west ring stack and not by area. The
two ring SRAMs, the band and the halos need 373.94 um at the least, which rounds
up to 378.00 um on the 15.12 um grid, and the review raised the spine to about
420 um (DR-10), so it is 423.36 um. The top cannot reach 54% with either height,
because the die's width is set by the partitions and the three ring SRAMs take
over a third of the spine. Even at 378.00 um it would start at 49%. We keep
423.36 um, since the spine also carries the 96-bit bus, dispatch to four
partitions, the clock trunks and the Metal5 reservation.

``TONES`` is set after the first synthesis and placement so that the placed
partition, counted without fill, comes nearest 16,000 cells. The tree and
repairs add 15 to 20% on this kit, so the synthesized target is about 13,500
cells. These estimates are replaced by measured figures, naming their run, and
the outline joins the limits at RTL freeze.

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
     - 7.407 ns (135 MHz)
     - 40 ns
     - timeline, ring read side, dispatch, sample registers, all four partitions
   * - ``fab_clk``
     - north edge
     - 10 ns (100 MHz)
     - 40 ns
     - AHB-Lite slave, ring write side, both electrode-bus stages

The clocks are asynchronous. Setup uncertainty is 3% of the period (0.222 ns and
0.3 ns) and hold uncertainty 50 ps.

- ``smp_clk`` enters at the south channel mouth and climbs the channel on Metal4
  to the centre of the spine, about 960 um. There an H on Metal4 and Metal5, with
  a 40 um bar and four 212 um legs, reaches the four partition clock pins at the
  inner corners. The legs are equal by symmetry.
- The top's own sample-domain registers hang from the centre of the H on a tree of
  their own, balanced to the partitions' insertion delay as their timing views
  give it.
- ``fab_clk`` enters at the north channel mouth, comes down the channel on Metal4
  and runs along the spine on Metal5 to the AHB slave, both ring write sides and
  both electrode-bus stages.
- A trunk is every clock net that drives a clock buffer, gate or inverter, and it
  runs on Metal4 and Metal5 only. A leaf net drives only register and macro clock
  pins, at most 8 of them.

The skew limit across the partitions is 0.7 ns. We split it as 0.30 ns inside a
partition, 0.25 ns between the partitions' insertion delay and the top's balanced
tree, and 0.05 ns between the legs of the H, which leaves 0.10 ns.

The sample ports are timed from the ``smp_clk`` pin, because the DAC supplies
that clock beside the data. An output leaves the top's ``smp_data`` register after
the insertion delay, the register's clock-to-output (about 0.45 ns) and about
1.0 ns of buffered wire down the south channel, and must reach the pin by
7.407 - 0.222 - 2.6 = 4.585 ns. The insertion delay must therefore stay below
about 3.1 ns at the slow corner. We plan about 1.9 ns: 0.6 ns for the climb,
0.2 ns for the H and 1.1 ns inside the partition. ``smp_sync`` arrives 3.0 ns after
the pin's edge and has more than 4 ns of setup slack. Its hold at the fast corner
needs delay cells worth about the insertion delay, since the budget's minimum is
zero.

Boundary budgets
----------------

- Partition ports are flop to flop through the top. Each side gets 40% of the
  period (2.963 ns) and 20% (1.481 ns) stays as margin. The partition is
  constrained with 4.444 ns of external delay on every registered port, and the
  top is timed with the partition's own timing views at each corner.
- SRAM read data goes into a flop next to the macro pins. The 2P macro gives data
  5.25 to 5.39 ns after its clock at the slow corner, which leaves about 1.4 ns for
  wire, setup, uncertainty and derate.
- SRAM address and data inputs need up to 1.03 ns of hold at the slow corner with
  a slow clock edge. The flow plans hold margin for every macro input, and the
  area estimate allows two delay cells per input.
- AHB-Lite ports have 5.0 ns in and out, and electrode-bus ports 4.5 ns in and
  4.0 ns out, both counted from the mean register arrival of ``fab_clk``. The west
  stage is about 720 um from the west pins, which leaves about 5 ns of the 10 ns
  period for that wire.
- ``fab_rst_n`` has the AHB inputs' 5.0 ns, so its recovery and removal are timed
  from the pin. Its path into the sample domain's reset synchronizer is bounded to
  one fabric period (10 ns). ``smp_rst_n`` is asynchronous, and every path from its
  pin is bounded to one sample period (7.407 ns).
- Every crossing between the clocks, from the source register to the first
  synchronizer stage or to the register it qualifies, is bounded to 7.407 ns, the
  shorter period.

In ``shift`` the scan ports of the top have 10 ns (a quarter of the 40 ns period)
in and out from the mean arrival of their chain's clock. The top passes chains 0
to 7 to the partitions without a register, so a partition's scan ports get the
top's 10 ns plus 10 ns for the route from the south edge, 20 ns in all.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V.

- In the partition: Metal1 rails, Metal4 bars, Metal5 straps over the SRAMs'
  Metal4 supply pins, and TopMetal1 straps 2.2 um wide with one pair every
  75.6 um. The partition's supply pins are its TopMetal1 straps.
- At the top: TopMetal1 in the spine, the channels and the margin, and TopMetal2
  straps 4.0 um wide across the whole die, one pair every 75.6 um, down to the
  partitions' TopMetal1 pins. Stacked vias reach the top's rails and its SRAMs'
  Metal4 pins. A ring of 4.0 um TopMetal1 and TopMetal2 lines in the die margin
  ends every strap.

Rails sit every 3.78 um, which is every ninth Metal5 track, so one rail in four
lies on a reserved track and two more lie close enough that a TopVia1 landing
would touch one. The rails left over would all belong to one net. Each TopMetal1
strap therefore has a Metal4 bar under it, tied to every rail that it crosses.
Via4 and TopVia1 sit only where their Metal5 landing (0.62 um for TopVia1) is
centred between two reserved tracks, 0.84 um from each, which leaves 0.43 um of
space. A Metal5 strap over an SRAM is at most 0.99 um wide and centred the same
way.

TopMetal2 lines keep 5 um apart wherever either is wider than 5 um and they run
side by side for over 50 um (the kit's TM2.bR), in straps, rings and pins alike.
Our lines are 4.0 um wide and every gap is at least 5 um, so the rule holds even
where the chip's own lines join them.

The static drop budget of 3% is shared as 1.5% (18 mV) in the partition and 1.5%
at the top. The figures below are estimates from the flops' clock energy and the
expected activity, and are replaced by the sign-off power and drop of each run.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (estimate)
     - Worst drop (estimate)
     - Budget
   * - partition
     - 20 mW
     - under 1 mV on the rails between bars, a few mV at a hot spot
     - 18 mV
   * - top
     - 100 mW for the block
     - about 3 mV along a TopMetal2 strap fed from both ends
     - 18 mV

The grid's pitch is therefore set by the current density limits and by routing
room rather than by drop. The layers' minimum densities (Metal5 35%, TopMetal1
and TopMetal2 25%) are met by fill, which keeps off the reserved tracks.

Rules of the mask set
---------------------

A script at each level reads the installed kit and writes the rules that the flow
applies and that the compliance report checks. They only tighten the kit.

- Clock trunks have Metal4 as their lowest routing layer.
- Every cell master with five or more signal pins gets one site of padding on each
  side. In this kit that is 19 masters, among them every scan flop, ``mux4``,
  ``a221oi``, ``a22oi`` and the four-input gates.
- Every fourth Metal5 track over the whole outline is reserved for chip-level nets.

Resets
------

Both resets are active low and assert asynchronously. The minimum length of each
is the specification's 40 ns, four cycles of the slower mission clock. Every flop
asserts its reset without a clock, so that length clears every pipeline, both
synchronizers and the handshake.

.. list-table::
   :header-rows: 1

   * - Reset
     - Reaches
     - Release
   * - ``fab_rst_n``
     - the fabric domain directly, and the sample domain's ring read side through
       a ``reset_sync``
     - with the pin, since the fabric releases HRESETn on ``fab_clk``. Recovery and
       removal are timed from the pin
   * - ``smp_rst_n``
     - the top's sample domain and all four partitions through one ``reset_sync``,
       and the fabric domain's ring write side through another
     - on the second ``smp_clk`` edge after the rise, on the same edge in every
       partition and for ``now``

- ``fab_rst_n`` alone resets the AHB slave, the event words, ``IRQ_STATUS``,
  ``IRQ_ENABLE``, ``PUSH_ERRORS`` and both electrode-bus stages, whose words are
  dropped. It empties the ring on both sides and clears the order reference,
  ``LEAD`` and the sample-domain mirrors. ``now`` and the channels keep running,
  and the words already in a channel's FIFO still apply.
- ``smp_rst_n`` alone resets ``now``, the timeline, dispatch and every channel,
  empties the ring on both sides and clears the order reference, ``LEAD``,
  ``STATUS`` and the mirrors. The AHB slave keeps answering, and the fabric-only
  registers keep their values.
- Together they reset everything. The order of the two releases does not matter.

After both domains are released the sample side raises a flag that crosses to the
fabric side through two flops, and only then does ``ring_open`` rise, at most 4
``smp_clk`` plus 4 ``fab_clk`` cycles after the later release. Until then every push
and ``LEAD`` write gets an ERROR response, so no port takes a transfer while the
logic behind it is in reset. A stopped ``smp_clk`` keeps the ring closed.

Clock gating
------------

Clock gates go through the ``clock_gate`` wrapper around ``sg13g2_slgcp_1``, whose
``SCE`` comes from ``scan_en`` so that every gated flop shifts.

.. list-table::
   :header-rows: 1

   * - Gate
     - Level
     - Count
     - Enable
   * - tone
     - partition
     - one per tone
     - the tone's pipeline runs
   * - envelope engine
     - partition
     - one
     - an envelope plays, a pre-read is pending or the write queue holds a word
   * - electrode-bus stage
     - top
     - one per stage
     - the stage loads a word

Synthesis infers more gates on register banks with a load enable, such as the
staged registers, the event words and the snapshot mirrors. Every gate sits in
the trunk, so its clock input and output count as trunk nets.

Scan
----

Every flop is scan-replaced and the chains are stitched by location after the
first global placement. Each chain holds flops of one clock only, so no lockup
latch is needed. In ``shift`` the tester drives both clock ports at 25 MHz with
``scan_en`` and ``test_mode`` high, and ``test_mode`` bypasses both reset
synchronizers so that the tester holds the resets. SRAM BIST inputs are tied off,
and ``A_DLY`` and ``B_DLY`` are tied high.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops per chain (estimate)
   * - 0 to 7 (chain ``2n+k`` is chain k of ``u_chan``\ n)
     - partition
     - ``smp_clk``
     - 800
   * - 8, 9
     - top
     - ``smp_clk``
     - 575
   * - 10, 11
     - top
     - ``fab_clk``
     - 425

The longest chain sets the load time, about 800 cycles or 32 us at 25 MHz.
``scan_en`` gets a buffer tree of its own in each level, because it reaches every
flop and every clock gate.
