005 Clock offset for SRAM input hold at both levels
===================================================

The kit's SRAMs need long hold at their inputs (0.92 ns of library hold at the
ring SRAMs' ``A_DIN``), and we repair SRAM inputs to 0.1 ns of margin
rather than to zero. At both levels the first placements
missed hold only on SRAM address and data pins, with ideal clocks (-0.445 ns in
ch-01, -0.26 ns in top-02). Delay cells alone would serve the hold side and
nothing else. We chose to clock
each SRAM early instead and to leave the rest to hold repair.

Partition
---------

The clock enters at the south-east corner and the SRAMs sit along the north
edge, so the registers see about 1.2 to 1.3 ns of tree. After the tree is built
the five SRAM clock pins are taken off their leaf nets and driven from the
``smp_clk`` port net through their own branch: a buf_16 at the clock port, a
buf_16 half-way and one buf_8 beside each SRAM. That branch gives about 0.6 ns. The
offset helps both SRAM boundaries at once, hold at the inputs and setup on the
5.3 ns read data, while the write and address paths give up the offset from over
2 ns of slack. A first try that hung the SRAM buffers on a tree net three levels
up gained nothing, because that net's driver was a distant buf_2.

The final clock report of the routed partition (layout of ch-08) reads:

.. code-block:: text

   registers 2124
   late latency min 1.248 mean 1.330 max 1.391 skew 0.143
   macro u_envelope.u_sram.u_macro/A_CLK late 0.609 early 0.241 offset -0.721
   macro u_update_fifo.u_sram_high.u_macro/A_CLK late 0.626 early 0.253 offset -0.704
   macro u_update_fifo.u_sram_low.u_macro/B_CLK late 0.628 early 0.253 offset -0.702

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless noted
     - Tree only (trial before 932006e)
     - Offset branch (932006e on)
   * - SRAM clock against the register mean, late
     - 0 ns
     - -0.70 to -0.72 ns
   * - worst SRAM input hold before repair
     - -0.374 ns (``A_DIN``)
     - -0.043 ns (``A_ADDR[1]``)
   * - hold buffers to reach 0.1 ns of margin at the clock tree stage
     - 153
     - 61
   * - read data setup
     - +1.05 ns
     - off the critical list
   * - sign-off hold WNS, fast
     - not run
     - +0.075 ns (ch-08)

Top
---

The ring SRAMs take two clocks. Their write side is on ``fab_clk`` and their
read side on ``smp_clk``, and each side gets its own early branch from the
trunk, aimed about 0.5 ns ahead of the registers of its domain. Hold buffers on
the SRAM inputs join the ring band, so they stay at the pins. The clock report
of the final top (top-11) reads:

.. code-block:: text

   smp_clk top registers mean 2.106
   smp_clk ring read clocks 1.582
   fab_clk top registers mean 1.524
   fab_clk ring write clocks 0.953

Before hold repair on the layout of 37b5767 the worst SRAM input hold was
-0.30 ns at slow and -0.17 ns at fast, on ``u_ahb.event0`` and ``u_ahb.event1``
into ``A_DIN``. These AHB word registers sit at the fabric tap, 0.2 ns earlier
than the fabric mean, and the library hold at those pins is 0.92 ns. Hold
repair closes the rest with buffers and delay cells, most of them in the ring
band.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-03 (aea8a77, older RTL)
     - top-07 (37b5767)
     - top-11 (e611e46)
   * - read clocks ahead of the smp_clk register mean
     - not recorded
     - 0.48 ns
     - 0.52 ns
   * - write clocks ahead of the fab_clk register mean
     - not recorded
     - 0.55 ns
     - 0.57 ns
   * - worst SRAM input hold before repair, slow / fast
     - +0.20 / +0.01 ns
     - -0.30 / -0.17 ns
     - not recorded
   * - sign-off hold WNS, fast (est.)
     - +0.118 ns
     - +0.118 ns
     - +0.096 ns at this layout (top-09)
   * - SRAM inputs driven by a buffer or delay cell
     - not recorded
     - not recorded
     - 160 (107 in the ring band, 23 delay cells)

Not checked
-----------

- The offsets are the flow's own figures from its extraction. Sign-off sees the
  result only as hold and setup slack.
- The top's hold slack treats the partitions as their timing views. The
  project's flat timing check of the whole block (run at 21:05) gives +0.084 ns of hold at the
  fast corner, on the 21:03 layout.
