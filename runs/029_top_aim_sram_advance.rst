029 The top's aim and the SRAM clock advance (R-12, DR-51)
==========================================================

Record 027 traced R-12 to the top's clock-tree stage aiming its sample registers at
the partition view's ``max_clock_tree_path``, which is the partition's latest
register, 0.2 to 0.3 ns past the mean of the registers that launch into the top.
The stage also stepped in ``sg13g2_buf_4`` steps of about 0.12 ns and measured the
aim once, before the SRAM chain moved it. DR-51 adds that the ring's read clocks
must keep their own advance of about 0.5 ns before the top's sample registers, so
that the SRAM inputs need few hold cells.

What changed
------------

- **The figure handed on.** Each of the partition's timing-view sessions writes
  ``dds_channel_CORNER.launch`` beside the view: the mean insertion delay of the 50
  registers that drive an output port other than ``scan_out``, midway between
  early and late, with the clock ideal at the partition's pin as the view is
  written. The session fails if it finds no such register.
- **The aim.** ``flow/top/cts.tcl`` aims the top's sample registers at the
  partition pin's arrival plus that mean, plus the delay that a real edge at the
  pin adds over the ideal one, read from the slow view's insertion table. The
  stage stops if the file is missing or unreadable, which was seen once each.
- **The last step.** After the ``buf_4`` steps, the two buffers at each branch's
  head are sized between ``buf_1`` and ``buf_16`` to land nearest the aim.
- **Measured again.** Branches are measured on global routes of the clock nets,
  with the slow corner's capacitance raised 12% as extraction does, and the top and
  ring-read branches are trimmed twice more once every chain hangs from the climb
  net. ``fab_clk``'s free branch is balanced before its gated branches, which had
  been aimed at a stale figure.

Before and after
----------------

At global route, slow corner, midway, from trial-b (390429b) and trial-h
(1d56f55) of record 028 (``dds_top/cts/clock.rpt``, ``reports/summary.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim
     - trial-b
     - trial-h
   * - the stage's aim
     - the partitions' launch registers
     - 2.175 (the view's latest register)
     - 1.813 (pins at 0.77, launch figure 1.029, and the edge)
   * - top sample registers, the stage's measure
     - within 0.030 of the aim
     - mean 2.261 (+0.086)
     - mean 1.842 (+0.029), 1.760 to 1.939
   * - top and partition registers, flat estimate
     - 
     - top 2.151 against launch 2.016 (+0.135)
     - top 1.858, partitions' registers 0.221 apart midway
   * - hold cells at the top
     - under 100
     - 305
     - 49
   * - sample-clock skew estimate, slow
     - 0.55
     - 0.553
     - 0.426
   * - ring read clocks before the top's registers
     - about 0.5
     - 0.505, 0.505, 0.535
     - 0.521 (the stage's mean)

The hold cells of trial-b sat mostly on paths from the partitions'
``late_count`` and ``apply_now_count`` into ``u_snapshot`` (161) and behind the
partitions' ``sample`` into ``smp_data`` (54). In trial-h 25 of the 49 feed the top's own registers, 11 the
electrode-bus slices, 9 the ring SRAMs' inputs and 4 the timeline.

SRAM advance on the routed layouts
----------------------------------

``make sram-advance`` on the final layouts of ch-29 and top-38 (record 030), with
extracted parasitics. Each SRAM clock pin's midway arrival is taken against the
mean of the registers that capture its read data, or, for a port that only
writes, of the registers that launch into it:

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - Port
     - Clock slow
     - Registers
     - Advance slow
     - Advance fast
   * - envelope ``A_CLK``
     - read
     - 0.453
     - 16
     - 0.785
     - 0.312
   * - FIFO high ``B_CLK``
     - read
     - 0.481
     - 30
     - 0.813
     - 0.315
   * - FIFO low ``B_CLK``
     - read
     - 0.482
     - 32
     - 0.801
     - 0.312
   * - FIFO high ``A_CLK``
     - write
     - 0.481
     - 41
     - 0.699
     - 0.272
   * - FIFO low ``A_CLK``
     - write
     - 0.482
     - 41
     - 0.710
     - 0.276
   * - ring 0 ``B_CLK``
     - read
     - 1.274
     - 32
     - 0.460
     - 0.197
   * - ring 1 ``B_CLK``
     - read
     - 1.274
     - 25
     - 0.386
     - 0.164
   * - ring 2 ``B_CLK``
     - read
     - 1.226
     - 32
     - 0.494
     - 0.211
   * - ring 0 ``A_CLK`` (``fab_clk``)
     - write
     - 0.647
     - 41
     - 0.677
     - 0.261
   * - ring 1 ``A_CLK`` (``fab_clk``)
     - write
     - 0.648
     - 41
     - 0.684
     - 0.263
   * - ring 2 ``A_CLK`` (``fab_clk``)
     - write
     - 0.613
     - 41
     - 0.686
     - 0.279

The partition's reads keep 0.79 to 0.81 ns, inside the plan's 0.7 to 0.9 ns. The
ring's reads keep 0.46 and 0.49 ns before the top's registers that take their
data, as DR-51 asks, and moved with the aim. Ring 1 keeps 0.39 ns: its 25 read
registers have a mean arrival of 1.661 ns against 1.735 and 1.720 ns for the
other two rings' registers. We did not trace that difference further. Sign-off
hold at the fast corner is met on every SRAM input (record 030).

What failed or is left
----------------------

- A region that drew the phase multiplier's first stage towards the ring failed
  global route or cost setup (record 028), and is not kept.
- The electrode-bus gated branches stay 85 to 120 ps after the free fabric
  registers, since nothing delays the free ones to match them.
- The stage now takes about 100 s instead of 25 s, for about 60 incremental
  routes of the clock nets.
- The setup repair at global route reads the constraints' ``smp_uncertainty``,
  so a change of that name stops the stage.
