Trestle-DDS interface
=====================

Trestle-DDS is the RF sequencing core of the ion-trap control chip. A host on the
AHB-Lite fabric pushes timestamped events into a 256-entry ring. The timeline on
the sample clock hands each event to one of four channel partitions ahead of its
time, and each channel applies it on its exact cycle. Every channel sums its tones
into one signed 16-bit sample per sample clock. The block also carries the
neighbouring electrode-waveform block's 96-bit bus from the west edge to the east
edge.

This note gives what is seen at the ports and registers, in enough detail to
verify the design from it. *Trestle-DDS plan* gives the pipelines, the
floorplan and the clocking behind it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mission frequency
     - Contents
   * - ``smp_clk``
     - 150 MHz (6.667 ns) or 135 MHz (7.407 ns), by speed grade
     - timeline, ring read side, the four channels, sample outputs
   * - ``fab_clk``
     - 100 MHz (10 ns)
     - AHB-Lite slave, ring write side, electrode-bus slices

The two clocks are asynchronous. In scan shift both run at 25 MHz. In ``func``
either clock may run at any frequency up to its mission frequency, or stand.
Releases 3.0 and 4.0 are each one die in two speed grades, which differ only in the
highest ``smp_clk`` frequency. Every other figure in this note holds in both, and the
times that software sees are counted in clock cycles.

Edges counted across the two clocks are those of the RTL, in which a synchronizer
takes its input on the first edge after it changes. In silicon a synchronizer can
take it one edge later, and every bound below that is given in cycles of both clocks
includes that edge. Such a bound holds at any frequencies unless it names the
mission frequencies.

Both resets are active low and assert asynchronously.

- ``fab_rst_n`` is the fabric's HRESETn. The system releases it synchronously to
  ``fab_clk``, and the fabric domain uses it without a synchronizer, so the slave
  can take a transfer in the first cycle after release.
- ``smp_rst_n`` is synchronized to ``smp_clk`` once, in the top, by two flops. The
  released reset drives the top's sample domain and all four channels, so every
  channel leaves reset on the same edge as the time counter ``now``.
- Each reset also reaches the other domain, where it is captured at once by a
  reset synchronizer, so that a pulse is remembered while that domain's clock is
  stopped. It takes effect there only on a clock edge, through two more flops,
  so logic that keeps running in that domain never sees a register clear between
  its edges. The domain's own reset still asserts at once.
- Either reset empties the ring on both sides (both pointers, their Gray copies
  and their synchronizers) and drops every event fetched from it and not yet
  dispatched: the prefetch queue, the multiplier pipeline and a ``RESTART`` that
  waits at the head, armed or not. After ``fab_rst_n`` alone the sample side drops
  them on its second ``smp_clk`` edge after the reset, so an event due on either
  of those two edges is still dispatched, also when the edges come only after
  ``smp_clk`` has stood. Update words already dispatched to a channel still apply.
  Either reset also clears the order reference and returns ``LEAD`` to its reset
  value.
- Each side of the ring raises an open flag two edges after its flush ends. Either
  reset clears both flags at once, even with a clock stopped. The fabric side's
  flag crosses to the sample side through three flops, and the sample side's flag
  crosses to the fabric side through three flops and one more register. The
  fabric side takes pushes and ``LEAD`` writes only while it sees the sample
  side's flag (``STATUS.ring_open``), and the sample side fetches only while it
  sees the fabric side's flag. The snapshot and ``LEAD`` handshakes also act only
  while each side sees the other's flag. A stopped clock on either side after a
  reset therefore keeps the ring closed.
- The ring's pointers cross through three flops, one more than the flushes, so a
  pointer that a reset has cleared never reaches the other side ahead of the
  flush that stops that side reading it. On the fabric side the read pointer
  passes one more register, as the sample side's flag does, so the fabric side
  never sees that flag ahead of the cleared read pointer, whichever clocks stood
  and in whatever order.

Each reset must be held low for at least 40 ns, which is four cycles of the slower
mission clock. After the later of the two releases each side's flush ends on the
fourth edge of its clock, and the sample side's flag rises on the sixth
``smp_clk`` edge. ``ring_open`` rises on the fourth ``fab_clk`` edge after that
flag, or on the eighth ``fab_clk`` edge after the release if that is later, in
every order of release. With both clocks running at their mission frequencies
that is at most 6 ``smp_clk`` cycles plus 6 ``fab_clk`` cycles after the later
release.

In ``test_mode`` the reset synchronizers are bypassed, so the tester drives the
resets directly.

Ports
-----

Every input is driven by ``sg13g2_buf_4`` and every output sees 20 fF. Budgets are
the specification's limits and are repeated in the constraints.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock and budget
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - north
     - ``fab_clk``, 5.0 ns in
   * - ``ahb_haddr``
     - in
     - 16
     - north
     - ``fab_clk``, 5.0 ns in
   * - ``ahb_htrans``
     - in
     - 2
     - north
     - ``fab_clk``, 5.0 ns in
   * - ``ahb_hsize``
     - in
     - 3
     - north
     - ``fab_clk``, 5.0 ns in
   * - ``ahb_hwdata``
     - in
     - 32
     - north
     - ``fab_clk``, 5.0 ns in
   * - ``ahb_hrdata``
     - out
     - 32
     - north
     - ``fab_clk``, 5.0 ns out
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq``
     - out
     - 1
     - north
     - ``fab_clk``, 5.0 ns out
   * - ``fab_clk``
     - in
     - 1
     - north
     -
   * - ``fab_rst_n``
     - in
     - 1
     - north
     - ``fab_clk``, 5.0 ns in, for recovery and removal
   * - ``ebus_in_data``
     - in
     - 96
     - west
     - ``fab_clk``, 4.5 ns in
   * - ``ebus_in_valid``
     - in
     - 1
     - west
     - ``fab_clk``, 4.5 ns in
   * - ``ebus_in_ready``
     - out
     - 1
     - west
     - ``fab_clk``, 4.0 ns out
   * - ``ebus_out_data``
     - out
     - 96
     - east
     - ``fab_clk``, 4.0 ns out
   * - ``ebus_out_valid``
     - out
     - 1
     - east
     - ``fab_clk``, 4.0 ns out
   * - ``ebus_out_ready``
     - in
     - 1
     - east
     - ``fab_clk``, 4.5 ns in
   * - ``smp_data``
     - out
     - 64
     - south
     - ``smp_clk``, 2.6 ns out, from the clock pin
   * - ``smp_sync``
     - in
     - 1
     - south
     - ``smp_clk``, 3.0 ns in, from the clock pin
   * - ``smp_clk``, ``smp_rst_n``
     - in
     - 1
     - south
     -
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - static in ``func``
   * - ``scan_in``
     - in
     - 12
     - south
     - both clocks in ``shift``, 10 ns in (a quarter of the 40 ns shift period)
   * - ``scan_out``
     - out
     - 12
     - south
     - both clocks in ``shift``, 10 ns out

Channel n drives ``smp_data[16n+15:16n]`` as a two's-complement sample. Scan chains
0 to 7 belong to the channels (chain ``2n+k`` is chain k of channel n), chains 8
and 9 to the top's sample domain and chains 10 and 11 to its fabric domain. Each
chain holds flops of one clock only.

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[15:0]``. It takes a transfer when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a
zero-wait OKAY response.

- Every register is 32 bits wide. A transfer with ``ahb_hsize`` other than 2, or
  with ``ahb_haddr[1:0]`` not zero, gets an ERROR response and has no effect. It
  gets its ERROR without a wait state, ``EVENT2`` included. Bits that the map does
  not list read 0, and writes to them are ignored.
- A transfer to an address that the map below does not list gets an ERROR
  response.
- Reads have no wait state. Read data comes from a flop. A read right behind a
  write returns the written value.
- A write to ``EVENT2`` takes one wait state, in which the push is decided. It then
  gets OKAY, or the two-cycle ERROR. After an ERROR, ``EVENT2`` keeps its old value.
- Other writes have no wait state.
- Writes to read-only registers are ignored and get OKAY.
- An ERROR response takes the usual two cycles: ``ahb_hreadyout`` low with
  ``ahb_hresp`` high, then both high.
- While ``fab_rst_n`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` low.

``ahb_irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set, and
comes from a flop.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - see contents
     - block identifier and version: 0x0DD5_0100 in release 1.0, 0x0DD5_0101 in
       release 1.1, 0x0DD5_02\ *mm* in releases 2.0 and 2.1, 0x0DD5_03\ *mm* in
       release 3.0 and 0x0DD5_04\ *mm* in release 4.0, where [7:0] is the minor
       revision (0x00 in releases 2.0, 3.0 and 4.0, 0x01 in release 2.1)
   * - 0x04
     - ``CONFIG``
     - RO
     - see contents
     - [3:0] channels (4), [7:4] tones per channel (``TONES``), [15:8] latency in
       sample clocks (12), [23:16] late threshold in sample clocks (12)
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - [0] ``ring_open``, [1] ring full, [2] ``lead_busy``, [3] ring low, [4] every
       channel idle, [5] restart waiting, [24:16] ring level (0 to 256)
   * - 0x0C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] bad event, [1] push rejected, [2] late commit, [3] coherent mismatch,
       [4] stray sync, [5] ring low. Up to release 2.0, bit 5 is a live copy of
       ``STATUS[3]`` and a write does not clear it. From release 2.1 on it is set
       when ring low rises and cleared by a write like the others. On every bit a
       set wins over a clear in the same cycle. Bits 0 and 1 are set on the edge
       that ends the push's wait state
   * - 0x10
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [5:0] one enable for each ``IRQ_STATUS`` bit
   * - 0x14
     - ``LEAD``
     - RW
     - 1024
     - [21:0] dispatch lead in sample clocks. Crosses to the sample domain
   * - 0x18
     - ``RING_LOW``
     - RW
     - 64
     - [8:0] ring-low threshold in ring entries. From release 1.1 on. Release 1.0
       answers ERROR here
   * - 0x20
     - ``EVENT0``
     - RW
     - 0
     - event word 0
   * - 0x24
     - ``EVENT1``
     - RW
     - 0
     - event word 1
   * - 0x28
     - ``EVENT2``
     - RW
     - 0
     - event word 2. A write pushes the event
   * - 0x30
     - ``PUSH_ERRORS``
     - RO
     - 0
     - [15:0] bad events, [31:16] rejected pushes
   * - 0x34
     - ``TIMELINE_ERRORS``
     - RO
     - 0
     - [15:0] coherent mismatches, [31:16] stray sync edges
   * - 0x38
     - ``DISPATCHED``
     - RO
     - 0
     - [31:0] events dispatched
   * - 0x3C
     - ``NOW_LO``
     - RO
     - 0
     - ``now[31:0]``. A read also copies ``now[47:32]`` of the same snapshot into
       ``NOW_HI``
   * - 0x40
     - ``NOW_HI``
     - RO
     - 0
     - [15:0] ``now[47:32]`` as copied by the last ``NOW_LO`` read
   * - 0x50 + 4n
     - ``LATE``\ n (n = 0 to 3)
     - RO
     - 0
     - [15:0] commits of channel n that were late at the FIFO head, [31:16] commits
       of channel n that arrived with the apply-now flag

Counters are 16 bits wide and wrap, except ``DISPATCHED``, which is 32 bits wide
and wraps. ``ID``, ``CONFIG``, ``IRQ_STATUS``, ``IRQ_ENABLE``, ``RING_LOW``, the event
words and ``PUSH_ERRORS`` are reset by ``fab_rst_n`` alone. ``LEAD``, ``STATUS`` and the
sample-domain mirrors (``TIMELINE_ERRORS``, ``DISPATCHED``, ``NOW_LO``, ``NOW_HI``,
``LATE``\ n) are reset by either reset. The counters behind the mirrors sit in the
sample domain, so after ``fab_rst_n`` alone the first snapshot taken once both sides
have opened the ring shows their counts again. Until it lands the mirrors and
``STATUS`` bits 4 and 5 read 0, also while ``smp_clk`` stands. Because the mirrors
were cleared, that snapshot sets ``IRQ_STATUS`` bit 2 if either half of any
``LATE``\ n is not zero, bit 3 if the coherent-mismatch count is not zero and bit 4
if the stray-sync count is not zero. After ``smp_rst_n`` alone the counters and the
mirrors are both cleared, so the reset sets none of bits 2 to 4. A snapshot taken
before the reset can still land on the fabric side's first two edges after it, and
sets a bit only for a count that changed before the reset.

"Ring low" is a ring level below the threshold while the ring is open. The
threshold is 64 in release 1.0 and the ``RING_LOW`` register from release 1.1 on.
While the ring is closed, the ring level, ring full and ring low read 0, also when a fabric reset
came while ``smp_clk`` stood and the sample side still holds its old pointers. "Bad event" is a push with a reserved opcode
or a time below the order reference. "Push rejected" is a push while the ring is
full or closed. A push that is both rejected and bad counts as rejected only.
``DISPATCHED`` counts update words sent to the channels, so a ``RESTART`` leaving
the ring is not counted.

Sample-domain figures
~~~~~~~~~~~~~~~~~~~~~

The sample domain copies ``now``, its counters and its status bits into a snapshot
register, and hands the snapshot to the fabric domain with a toggle handshake. The
fabric side loads its mirror registers from the snapshot once the toggle has
crossed, and acknowledges, after which the sample side takes the next snapshot.
Every mirror register therefore shows a value that the counter held on one cycle,
and all mirrors are from the same cycle. The sample side takes a snapshot only
while it sees the fabric side's open flag, and the fabric side loads one only while
it sees the sample side's. With both clocks running, a read shows a snapshot taken
at most 8 ``fab_clk`` plus 4 ``smp_clk`` cycles before the end of its address
phase, which at the mission frequencies is less than 16 ``fab_clk`` cycles.
``IRQ_STATUS`` bits 2, 3 and 4 are set when a new snapshot shows a late count, the
coherent-mismatch count or the stray-sync count changed.

Each count changes on the ``smp_clk`` edge in the table, and a snapshot taken on
any later edge shows it.

.. list-table::
   :header-rows: 1

   * - Event
     - Count
     - Changes on
   * - dispatch on edge D
     - ``DISPATCHED``
     - D
   * - stray sync edge, the sync flop first holding 1 on edge k
     - stray syncs
     - k + 1
   * - coherent mismatch, the commit entering the prefetch queue on edge Q
     - coherent mismatches
     - Q - 1
   * - late or apply-now commit leaving its channel's FIFO head on edge H
     - ``LATE``\ n
     - H + 1

The ``RING_LOW`` register
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds ``RING_LOW``, and every later release keeps it unchanged, so that software can refill the ring earlier or
later than at 64 entries. Bits [31:9] read 0 and writes to them are ignored. A
threshold of 0 never raises ring low, and a threshold above 256 raises it whenever
the ring is open. A write while the ring is closed gets OKAY and is kept, and ring
low then follows it from the cycle in which the ring opens. ``smp_rst_n`` leaves the
register as it is.

The flag behind ``STATUS[3]`` is a flop that
every ``fab_clk`` edge loads with "ring open and level below threshold", where the
level counts a push from its decision on and a pop once the fabric side has seen
its read pointer. The threshold in that compare is the value that the register
holds after the same edge, so a write takes part in the edge that ends its data
phase. For a write with its address phase in cycle n:

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - ``RING_LOW`` read with its address phase in cycle n + 1
     - the written value
   * - ``STATUS`` read with its address phase in cycle n + 1
     - ring low against the old threshold
   * - ``STATUS`` read with its address phase in cycle n + 2 or later
     - ring low against the new threshold
   * - a push or a pop that moves the level across either threshold in cycle
       n + 1, the write's data phase
     - the flag loaded at the end of cycle n + 1 compares that level with the new
       threshold, and every later edge compares the level of its cycle. No push,
       pop or write is lost

The level, ring full and ring low in ``STATUS`` are loaded on the same edge from
the same level, so a ``STATUS`` read shows all three as they stood in the cycle
before its address phase. Release 1.0 compares the same level with 64 in the same
cycle, so the two releases differ only where the register holds another value.

Up to release 2.0, ``IRQ_STATUS[5]`` and the interrupt read the flag itself. An
``IRQ_STATUS`` read then shows the flag as ``STATUS`` does, and ``ahb_irq`` (with
``IRQ_ENABLE[5]`` set) follows a new threshold from cycle n + 3 on.

The ring-low event
~~~~~~~~~~~~~~~~~~

From release 2.1, ``IRQ_STATUS[5]`` is an event bit. It is set on the ``fab_clk``
edge on which the ring-low flag rises from 0 to 1, and a write of 1 to bit 5
clears it. An interrupt handler can therefore clear the bit and return while the
ring is still below the threshold, and it is entered again only when the level has
come back above the threshold and fallen below it once more. ``STATUS[3]`` stays the
live flag.

- A rise that holds the flag high for a single cycle sets the bit.
- A clear while the flag stays high leaves the bit at 0. A rise in the data phase of
  the clearing write sets it, because the set wins, so no crossing is lost.
- A write of 0 to bit 5 leaves it as it is.
- ``fab_rst_n`` clears the bit, like the other ``IRQ_STATUS`` bits. ``smp_rst_n`` leaves
  it as it is. Either reset clears the flag, so the bit is set again when the ring
  opens with its level below the threshold.
- ``ahb_irq`` takes bit 5 from the event with ``IRQ_ENABLE[5]``, as it takes the other
  bits.

A read of bit 5 shows the event register with a clear in the read's own cycle
applied, but not a rise in that cycle. A rise therefore shows from the cycle after
it, as ``STATUS[3]`` shows the flag, and the threshold compare stays off the read
path. For a rise of the flag on the edge at the end of cycle r, and for a write of
``IRQ_STATUS`` with its address phase in cycle n:

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - ``IRQ_STATUS`` read with its address phase in cycle r + 1 or later
     - bit 5 is 1, until a clear
   * - ``IRQ_STATUS`` read with its address phase in cycle r or earlier
     - bit 5 as it stood before the rise
   * - ``STATUS`` read with its address phase in cycle r + 1 or later
     - bit 3 is 1 while the flag stays high
   * - ``ahb_irq`` (with ``IRQ_ENABLE[5]`` set)
     - high from cycle r + 2 on, until a clear
   * - ``IRQ_STATUS`` read with its address phase in cycle n + 1, right behind a
       write of 1 to bit 5
     - bit 5 is 0
   * - ``IRQ_STATUS`` read with its address phase in cycle n + 2 or later
     - bit 5 is 0 while the flag has not risen since the write's data phase
   * - ``ahb_irq`` after a write of 1 to bit 5, with no other bit pending
     - low from cycle n + 3 on, unless a rise set the bit again
   * - a rise at the end of cycle n + 1, the write's data phase
     - the set wins: a read in cycle n + 1 shows 0, a read from cycle n + 2 on
       shows 1, and ``ahb_irq`` stays high

Bits 4 to 0 differ here, because they are read through their next value, so a set
in a read's own cycle already shows in it.

Releases and the ``ID`` register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The six releases share one register map and differ only as the table gives.
Software tells them apart by ``ID``.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
     - ``RING_LOW`` (0x18)
     - ``IRQ_STATUS[5]``
     - Built as
   * - 1.0
     - 0x0DD5_0100
     - not mapped, ERROR response
     - live ring-low flag
     - first base layer
   * - 1.1
     - 0x0DD5_0101
     - threshold, reset 64
     - live ring-low flag
     - ECO on release 1.0's routed layout
   * - 2.0
     - 0x0DD5_0200
     - threshold, reset 64
     - live ring-low flag
     - second base layer, with spare cells
   * - 2.1
     - 0x0DD5_0201
     - threshold, reset 64
     - ring-low event, write 1 to clear
     - metal-only revision of release 2.0, from its spare cells
   * - 3.0
     - 0x0DD5_0300
     - threshold, reset 64
     - ring-low event, write 1 to clear, as in release 2.1
     - third base layer, with spare cells, in a 150 MHz and a 135 MHz grade of
       one die
   * - 4.0
     - 0x0DD5_0400
     - threshold, reset 64
     - ring-low event, write 1 to clear, as in release 2.1
     - fourth base layer, release 3.0's function, grades, pins and outline with
       clock gates on the load-enable banks

From release 2.0 on, ``ID[31:8]`` (0x0DD5_02 in release 2.0, 0x0DD5_03 in release
3.0, 0x0DD5_04 in release 4.0) is fixed in the logic and ``ID[7:0]``, the minor
revision, comes from eight metal-programmable bits. Each bit is the output
of a tie-high and tie-low pair placed side by side, and its net is on one of the
two. A later metal-only revision may set any of ``ID[7:0]`` by moving a bit's net
to the other cell of its pair, and must change no other bit of ``ID``. The minor
revision reads 0x00 in each base layer, so a revision that reads 0x0DD5_0201 or
higher was made from release 2.0's base layer by a metal change alone, one that
reads 0x0DD5_0301 or higher from release 3.0's, and one that reads 0x0DD5_0401 or
higher from release 4.0's. Release 2.1 moves bit 0 to its
tie-high cell and reads 0x0DD5_0201.

Both grades of release 3.0 read ``ID`` 0x0DD5_0300, and nothing else that
software can see differs between them: the register map, the reset values,
``CONFIG``, the latency of 12 cycles, the late threshold and every outcome in
this note. Software cannot read the grade from the block.

Release 4.0 is base layer 4, a power recovery of release 3.0, and reads ``ID``
0x0DD5_0400 in both grades. Nothing else that software sees changes: the register
map, the reset values, ``CONFIG``, the latency of 12 cycles, the late threshold,
the dispatch rate and every outcome in this note stay release 3.0's, in both
grades. Its clock gates sit inside the block, each opened by the load enable of
the bank that it clocks, so they change no outcome in this note.

The ``LEAD`` register
~~~~~~~~~~~~~~~~~~~~~

A write to ``LEAD`` updates the fabric copy and starts a toggle handshake that loads
the sample-domain copy. ``STATUS.lead_busy`` is high from the accepted write's data
phase until the acknowledgement has returned, at most 4 ``smp_clk`` plus 4
``fab_clk`` cycles later, so a ``STATUS`` read with its address phase in that data
phase reads 1. A ``LEAD`` write while ``lead_busy`` is high, its address phase in
that data phase included, or while ``ring_open`` is low, gets an ERROR response and
changes nothing.
Reads return the fabric copy. After either reset ``lead_busy`` reads 0, also while
``smp_clk`` stands, until the next accepted ``LEAD`` write.

Events
------

An event is three 32-bit words, written to ``EVENT0``, ``EVENT1`` and ``EVENT2`` in
any order. The write to ``EVENT2`` pushes the event formed by the current
``EVENT0`` and ``EVENT1`` and the data of that write.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``time[31:0]``
     - ``EVENT0[31:0]``
     - timestamp, low part
   * - ``time[47:32]``
     - ``EVENT1[15:0]``
     - timestamp, high part
   * - ``opcode``
     - ``EVENT1[19:16]``
     - see the opcode table
   * - ``channel``
     - ``EVENT1[21:20]``
     - channel 0 to 3
   * - ``tone``
     - ``EVENT1[23:22]``
     - tone 0 to ``TONES`` - 1
   * - ``arg[39:32]``
     - ``EVENT1[31:24]``
     - argument, high part
   * - ``arg[31:0]``
     - ``EVENT2[31:0]``
     - argument, low part

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Argument
     - Effect
   * - 0x1
     - ``FREQ``
     - [31:0] frequency word, [32] coherent
     - stage the tone's frequency; with the coherent flag also stage the phase it
       would have had if it had run since time zero
   * - 0x2
     - ``PHASE``
     - [31:0] phase
     - stage an absolute accumulator load
   * - 0x3
     - ``OFFSET``
     - [19:0] phase offset
     - stage the tone's phase offset
   * - 0x4
     - ``AMP``
     - [13:0] amplitude, [14] envelope enable
     - stage the tone's amplitude and whether the envelope scales it
   * - 0x5
     - ``ENV``
     - [7:0] start, [15:8] end, [31:16] rate
     - stage the channel's envelope
   * - 0x6
     - ``ENV_WRITE``
     - [7:0] address, [23:8] value
     - write one entry of the channel's envelope table
   * - 0x7
     - ``COMMIT``
     - [2:0] tone mask, [3] start envelope
     - at ``time``, move the staged values of the masked tones into the live
       registers, and start the staged envelope if bit 3 is set
   * - 0x8
     - ``RESTART``
     - [0] wait for a sync edge
     - start a new time base (see Restart)

Other opcodes are reserved. A push with a reserved opcode gets an ERROR response,
is not stored, and counts as a bad event. Argument bits not listed are ignored and reach the channel as zeros. A
stage word for a tone at or above ``TONES`` is ignored by its channel, and so are
mask bits at or above ``TONES``. ``ENV`` and ``ENV_WRITE`` ignore the tone field. The
top keeps no pending coherent time for a tone at or above ``TONES``.

The stage opcodes are ``FREQ``, ``PHASE``, ``OFFSET``, ``AMP`` and ``ENV``. A stage's
time must be the time of the commit that applies it. The channel ignores it, and
the top uses it for the order rule and for the coherent phase.

Order rule
~~~~~~~~~~

Events other than ``RESTART`` are pushed in non-decreasing time order. The fabric
side keeps the time of the last accepted event as the order reference. A push
whose time is below it gets an ERROR response, is not stored and counts as a bad
event. An accepted ``RESTART`` push sets the order reference to zero, and its own
time field is ignored. Either reset also sets the order reference to zero.

Dispatch
--------

The timeline keeps the 48-bit time counter ``now``. ``now`` is 0 in the first cycle
after the sample domain leaves reset and counts up by one each ``smp_clk`` cycle.
The event at the head of the ring is dispatched when its time is at most
``now + LEAD`` and its channel's FIFO is not almost full. One event leaves per
cycle at most, and events leave in ring order, so an event that waits blocks the
ring for every channel.

An event that is already due when it is pushed, with nothing ahead of it in the
ring, reaches the sample side through the Gray copy of the write pointer, which
changes on the second ``fab_clk`` edge after the edge that ends the push's wait
state. The event is dispatched on the ninth ``smp_clk`` edge after that change, so
2 ``fab_clk`` cycles plus 8 to 10 ``smp_clk`` cycles after the end of the wait
state.

A ``COMMIT`` whose time is below ``now + 12`` when it is dispatched is sent with the
apply-now flag. Lateness is decided in 48 bits, so any late time is recognized,
however old.

A ``FREQ`` stage with the coherent flag carries, besides its frequency word ``f``,
the upper 24 bits of ``f * time[31:0] mod 2^32``. The top keeps, for every channel
and tone, the time of the pending coherent stage. A ``COMMIT`` whose mask includes
a tone with a pending coherent stage of another time counts one coherent mismatch
and is still dispatched. The mismatch is counted when the timeline fetches the
commit from the ring, ahead of its dispatch. The commit clears the pending entries
of its tones. A plain ``FREQ`` or a ``PHASE`` stage clears the pending entry of its
tone.

The update word
~~~~~~~~~~~~~~~

Each dispatch sends one 64-bit word to one channel.

.. list-table::
   :header-rows: 1

   * - Kind ``[63:60]``
     - Name
     - Payload (``[59:58]`` is the tone)
   * - 0x1
     - ``FREQ``
     - [31:0] frequency word
   * - 0x2
     - ``FREQ_COH``
     - [31:0] frequency word, [55:32] phase[31:8]
   * - 0x3
     - ``PHASE``
     - [31:0] phase
   * - 0x4
     - ``OFFSET``
     - [19:0] phase offset
   * - 0x5
     - ``AMP``
     - [13:0] amplitude, [14] envelope enable
   * - 0x6
     - ``ENV``
     - [7:0] start, [15:8] end, [31:16] rate
   * - 0x7
     - ``ENV_WRITE``
     - [7:0] address, [23:8] value
   * - 0x8
     - ``COMMIT``
     - [23:0] time[23:0], [26:24] tone mask, [27] start envelope, [28] apply-now

Restart
~~~~~~~

A ``RESTART`` event stays at the head of the ring until every channel is idle and
no update word is in flight. A channel is idle when its FIFO is empty, no commit
waits at its head and its envelope write queue is empty. A word is in flight from
its dispatch until the channel's idle flag at the top shows it, which takes 4
cycles (the dispatch register, the channel's pin register, the FIFO write and the
idle flag's register in the channel and at the top). The timeline therefore
ignores the idle flags until 8 cycles after its last dispatch. If the event asks for a
sync edge, the timeline then arms and waits for the next rising edge of
``smp_sync``. Let edge k be the ``smp_clk`` edge at which the sync flop first holds
1 after 0. At edge k + 1 ``now`` restarts, so that ``now`` is 0 in the cycle after
edge k + 1, ``now + LEAD`` restarts at ``LEAD``, and every channel's local time
follows. Without the flag the restart happens on the edge after the timeline has
seen every channel idle. The event then leaves the ring.

That edge, on which a restart with the flag arms instead, is the later of D + 9,
for the last dispatch on edge D, and the edge that the table gives for the last
word to leave a channel's FIFO head, on edge H. A channel whose envelope write
queue still holds a write, or whose pre-read still runs, delays it to the third
edge after its queue is empty and its pre-read done.

.. list-table::
   :header-rows: 1

   * - Last word to leave a head
     - Restart edge
   * - a stage word other than ``ENV``, or a word of an unused kind
     - H + 3
   * - ``COMMIT``
     - H + 4
   * - ``ENV_WRITE``
     - H + 5 at the earliest
   * - ``ENV``
     - H + 10 at the earliest

``smp_sync`` is sampled by a flop on every ``smp_clk`` edge. A rising edge is a
sample of 1 after a sample of 0. The flop's value in reset is 1, so a level held
high through reset is not an edge. An edge while nothing is armed, including an
edge in the cycle in which the restart arms, is ignored and counted as a stray
sync. Edges are ignored, and not counted, while the sample domain is in reset,
which lasts two cycles past the rise of ``smp_rst_n``.

A ``fab_rst_n`` drops a ``RESTART`` that waits at the head, armed or not, with the
rest of the ring. A sync edge after that is a stray until a new ``RESTART`` arms.

Channels
--------

Each channel takes its update words into a 256-word FIFO. Words leave the FIFO
head in order, one per clock at most.

- A stage word loads the staged registers of its tone (or of the envelope) when it
  leaves the head. A later stage of the same kind for the same tone overwrites it.
- ``FREQ`` loads the staged frequency and clears the staged load flag.
  ``FREQ_COH`` loads the staged frequency, sets the staged phase to
  ``{phase[31:8], 8'h00}`` and sets the load flag. ``PHASE`` sets the staged phase
  and the load flag.
- ``ENV_WRITE`` enters a four-word write queue beside the envelope engine, which
  writes the table on cycles that the engine does not read. The head waits only
  while that queue is full.
- ``ENV`` waits at the head until the write queue is empty, then pre-reads the start
  entry and the two after it into a staged set. A table write that drains after
  the pre-read and hits one of those three entries updates the staged set too.
- A ``COMMIT`` waits at the head until the channel's local time equals its time. It
  then moves, for every masked tone, the staged frequency, offset, amplitude and
  envelope enable into the live registers, loads the accumulator if the load flag
  is set, and clears the flag. With bit 27 it also starts the staged envelope. A
  commit that starts an envelope first waits until the write queue is empty and
  the pre-read is done.
- A ``COMMIT`` with the apply-now flag applies as soon as it reaches the head and
  counts in ``LATE``\ n[31:16]. A commit without the flag whose time has passed
  when it reaches the head, or passes while it waits for the write queue and the
  pre-read, applies at once and counts in ``LATE``\ n[15:0]. "Passed" means that
  ``(local time - time) mod 2^24`` lies between 1 and 2^23.

The channel's 24-bit local time equals ``now[23:0]`` on every cycle, except in the
two cycles after a restart, while ``time_zero`` passes its pin registers. The
channels are idle then, so no commit sees the difference. ``LEAD`` is at most
2^22 - 1, so every commit on time is dispatched between 12 and 2^22 cycles ahead
of its time, and reaches an empty FIFO's head at least 6 cycles ahead.

Minimum commit spacing
~~~~~~~~~~~~~~~~~~~~~~

Two commits of one channel must be at least k + 1 cycles apart, and at least
k + 3 when the later one starts an envelope. Here k counts the update words
between the two commits in that channel's FIFO, each ``ENV_WRITE`` as 2, each
``ENV`` stage as 11 and every other word as 1.

These figures hold at every envelope rate and are set by the highest (0x8000), at
which the engine reads the table on every other cycle. The write queue then
drains one write per two cycles, and an ``ENV`` stage's pre-read of three entries
takes up to 11 cycles from the stage leaving the head until the next ``ENV``, or a
commit that starts an envelope, can leave it. A commit that starts an envelope
also waits for the queue to empty, and a table write reaches the queue two cycles
after it leaves the head. While the envelope position stands still from the
earlier commit's time to the later one's, an ``ENV_WRITE`` counts as 1 and an
``ENV`` stage as 8.

The rule assumes that every word between the two commits is dispatched at least
5 cycles ahead of the earlier commit's time. A closer commit can find the channel
not ready for it until after its time. It then applies as soon as the channel is
ready and counts as late.

Update words of an unused kind (0 and 9 to 15) are taken off the head and
ignored.

Sample computation
~~~~~~~~~~~~~~~~~~

Every value below is indexed by the time t (the value of ``now``) of the sample
that it makes. For each tone, with the live frequency ``f(t)``, the 32-bit
accumulator is

- ``acc(t) = P`` if a commit at t loads the staged phase P;
- ``acc(t) = acc(t-1) + f(t)`` otherwise, where ``f(t)`` already holds a frequency
  that a commit at t moves in.

Reset sets the accumulator, the frequency, the offset and the amplitude of every
tone to zero, and the envelope value to zero. Reset also clears the staged values,
the load flag and the staged envelope. An envelope started before the first ``ENV``
stage after a reset plays 0, or the last value written to entry 0 since the reset.
A restart does not touch the accumulators.

The sine of one tone:

1. ``p = acc(t)[31:12] + offset(t)`` (20 bits, modulo 2^20).
2. ``q = p[19:18]``. ``x = p[17:0]`` when ``q`` is 0 or 2, else ``x = ~p[17:0]``.
3. ``i = x[17:10]`` and ``r = x[9:0]``.
4. ``V[i] = round(65535 * sin(pi/2 * i/256))`` for i = 0 to 256 (so
   ``V[256] = 65535``), and ``S[i] = V[i+1] - V[i]``. ``m = V[i] + ((S[i] * r) >> 10)``.
5. ``s = m`` when ``q`` is 0 or 1, else ``s = -m``. ``s`` is a signed 17-bit value.

The amplitude of one tone is ``a = amp(t)`` without the envelope, and
``a = (amp(t) * env(t)) >> 16`` with it. The tone's output is
``y = (s * a + 2^14) >>> 15``, a signed 16-bit value.

The channel's sample is the sum of its ``TONES`` outputs, saturated to -32768 and
32767.

The envelope position is an 8.16 fixed-point value. A commit that starts the
envelope at time T sets ``pos(T) = start * 2^16``. After that,
``pos(t+1) = min(pos(t) + rate, end * 2^16)``, where a rate above 0x8000 counts as
0x8000. If ``end`` is below ``start``, ``pos`` stays at ``start * 2^16``. With
``e = pos[23:16]`` and ``g = pos[15:0]``,
``env(t) = E[e] + (((E[e+1] - E[e]) * g) >>> 16)``, where E is the table and
``E[e+1]`` is not read when ``g`` is zero. Before the first envelope start,
``env(t)`` is zero. Reset does not clear the table, so an entry that was never
written holds an undefined value. A table write that has left the FIFO head when
``smp_rst_n`` falls may still reach the table in the next two ``smp_clk`` edges, and
every other entry keeps its value.

An envelope that a commit starts reads ``E[start]`` and ``E[start+1]`` as they stand
after every table write that came before that commit in the channel's FIFO,
whether the write came before or after the ``ENV`` stage.

Latency
~~~~~~~

A value committed at time T first shows in the sample at ``smp_data`` 12 cycles
after the edge at which ``now`` becomes T. This holds for every staged value
(frequency, phase, offset, amplitude, envelope) and on every channel, after reset
and after a restart alike.

Electrode bus
-------------

Two register slices carry the bus from ``ebus_in`` to ``ebus_out``. A word moves
on an edge at which its valid and ready are both high. Words leave in order, none
is lost or repeated, and the bus takes one word per cycle. ``ebus_in_ready`` rises
on the first edge after ``fab_rst_n`` is released. A word accepted at
``ebus_in`` on edge k can show at ``ebus_out`` from edge k + 2. With both slices
empty and ``ebus_out_ready`` high, a word taken on edge k shows on edge k + 2.
``ebus_out_valid`` and ``ebus_out_data`` hold while ``ebus_out_ready`` is low.
``ebus_in_ready`` and ``ebus_out_valid`` come from flops and are low while
``fab_rst_n`` is low; a reset drops the words held in the slices.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Push while the ring is full
     - ERROR, not stored, counted as a rejected push
   * - Push out of time order, or with a reserved opcode
     - ERROR, not stored, counted as a bad event
   * - Push or ``LEAD`` write while the ring is closed (either side in reset, or the
       handshake after a reset not yet done)
     - ERROR, nothing changes; pushes count as rejected
   * - Push while ``smp_clk`` is stopped with no reset
     - accepted until the ring reads full, then ERROR
   * - ``LEAD`` write while the previous one is still crossing
     - ERROR, nothing changes
   * - Two stage words of one kind for one tone before their commit
     - the later one wins
   * - Commits of one channel closer than the minimum spacing
     - the later commit applies at its time if the channel is ready for it by
       then, and otherwise as soon as it is ready, counted as late
   * - ``ENV_WRITE`` to an entry that a running envelope reads or has read into its
       live pair
     - order free: the engine can use the old or the new value for that entry until
       the pair is read again
   * - ``ENV_WRITE`` between an ``ENV`` stage and the commit that starts it, to an
       entry of the staged set
     - the started envelope uses the written value
   * - A counter read while the counter changes
     - returns the value of one snapshot; an increment after the snapshot shows in a
       later one
   * - ``smp_sync`` edge while running, or during a restart that does not wait for
       sync
     - ignored and counted as a stray sync
   * - ``RESTART`` event
     - holds the ring until every channel is idle and 8 cycles have passed since
       the last dispatch, then restarts as above
   * - ``fab_rst_n`` while events wait in the prefetch queue, or a ``RESTART`` waits
       at the head
     - all of them are dropped with the ring, but for an event due on the sample
       side's first two edges after the reset, which is still dispatched (under
       "Clocks and resets"). Words already dispatched apply
   * - Push that completes OKAY just before a reset's flush reaches the fabric side
     - the event is emptied with the ring, like every event pushed before the reset
   * - ``COMMIT`` late at dispatch, or passed at the head
     - applies at once and counts in ``LATE``\ n
   * - Coherent stage whose time differs from its commit's
     - the commit applies the staged values anyway and counts a coherent mismatch
   * - ``ebus`` valid and ready high in one cycle
     - the word moves on that edge
   * - AHB transfer in the first cycle after ``fab_rst_n`` rises
     - taken as usual; a push or ``LEAD`` write gets ERROR because the ring is still
       closed
   * - AHB transfer in the first cycle after ``smp_rst_n`` rises
     - taken as usual; a push or ``LEAD`` write gets ERROR until ``ring_open``
