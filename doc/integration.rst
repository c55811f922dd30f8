Trestle-DDS integration notes
=============================

Trestle-DDS is delivered as one hard block, ``dds_top``, of 2100.00 by 1980.72 um,
with its four channel partitions inside. It uses Metal1 to Metal5 for signals and
TopMetal1 and TopMetal2 for power. Ports, registers and behaviour are specified in
*Trestle-DDS interface*, and the floorplan and clocking in *Trestle-DDS plan*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Mission
     - Scan shift
     - Notes
   * - ``smp_clk``
     - south edge, Metal4, x = 1050.24 um
     - 135 MHz
     - 25 MHz
     - from the DAC side, beside ``smp_data`` and ``smp_sync``
   * - ``fab_clk``
     - north edge, Metal4, x = 1050.24 um
     - 100 MHz
     - 25 MHz
     - the AHB-Lite fabric clock, which also clocks the electrode bus

The two clocks are asynchronous. The block builds its own trees from the pins, so
the chip only brings each clock to its pin. ``smp_data`` (2.6 ns out) and
``smp_sync`` (3.0 ns in) are timed from the ``smp_clk`` pin, and no balanced tree
may be added in front of it. The AHB-Lite and electrode-bus budgets count from
the mean arrival of ``fab_clk`` at the block's registers, so the chip balances
``fab_clk`` to that insertion delay, which the block's timing views give.

Every input is assumed driven by ``sg13g2_buf_4`` and every output loaded with
20 fF.

Resets
------

Both resets are active low and assert asynchronously. Each must stay low for at
least 40 ns.

- ``fab_rst_n`` is the fabric's HRESETn. The chip releases it synchronously to
  ``fab_clk``, with the same 5.0 ns budget as the other AHB-Lite inputs, because
  the block uses it without a synchronizer and takes a transfer in the first
  cycle after release.
- ``smp_rst_n`` can be released at any time. The block synchronizes it on
  ``smp_clk``.
- Either reset closes the event ring. It opens (``STATUS.ring_open``) at most 4
  ``smp_clk`` plus 4 ``fab_clk`` cycles after the later release, and only while
  both clocks run. Software waits for ``ring_open`` before it pushes events or
  writes ``LEAD``.

Scan
----

The block has 12 scan chains on ``scan_in[11:0]`` and ``scan_out[11:0]``, all on the
south edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
   * - 0 to 7
     - ``smp_clk``
     - two per channel partition (chain ``2n+k`` is chain k of channel n)
   * - 8, 9
     - ``smp_clk``
     - the top's sample domain
   * - 10, 11
     - ``fab_clk``
     - the top's fabric domain

The tester shifts at 25 MHz on both clock pins with ``scan_en`` and ``test_mode``
high. ``test_mode`` takes both resets past their synchronizers, so the tester
holds ``smp_rst_n`` and ``fab_rst_n`` high while it shifts. Scan inputs and outputs
have 10 ns budgets from the mean arrival of their chain's clock. The longest chain
holds 1,287 flops in the routed top of top-09, so one load takes 51.5 us at
25 MHz. In mission mode
``scan_en`` and ``test_mode`` must be held low. SRAM BIST is not brought out.

Electrode-bus neighbours
------------------------

The block carries the electrode-waveform block's 96-bit bus from its west edge to
its east edge through two register slices on ``fab_clk``.

- The west neighbour drives ``ebus_in_data[95:0]`` and ``ebus_in_valid`` and takes
  ``ebus_in_ready``. The east neighbour takes ``ebus_out_data[95:0]`` and
  ``ebus_out_valid`` and drives ``ebus_out_ready``.
- Budgets are 4.5 ns in and 4.0 ns out from the mean arrival of ``fab_clk``.
- A word moves on an edge at which its valid and ready are both high, and can
  show at the east edge two edges after it was taken at the west edge.
- ``fab_rst_n`` drops the words held in the slices, so both neighbours must share
  that reset.
- The pins sit on Metal3 in the spine, between y = 917.13 and 1048.10 um on both
  edges, so the neighbours should meet the block at that height.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V.

- Supply reaches the block on its TopMetal2 straps, 4.0 um wide, in ``VDD`` and
  ``VSS`` pairs 20.16 um apart with a pair every 40.32 um, which run across the
  whole width to the east and west edges. There is no ring.
- The chip's TopMetal2 lines beside the block's keep 5 um of space wherever
  either is wider than 5 um and they run side by side for more than 50 um (the
  kit's TM2.bR).
- The block's static drop stays within 3% of the supply (1.5% in the partitions
  and 1.5% at the top), measured from its supply pins. Any drop in the chip's grid
  up to those pins comes on top. On the testbench's workload at the typical corner
  the block draws 102.3 mW (sign-off run top-10), and the worst static drop is
  0.65 mV inside a partition and 3.3 mV in the top's own cells.
- Minimum metal densities of Metal5, TopMetal1 and TopMetal2 are left to the
  chip's fill, which keeps off the reserved Metal5 tracks.

Reserved Metal5 tracks
----------------------

Every fourth Metal5 track over the whole block is kept free for chip-level nets.
Metal5 runs horizontally at 0.42 um from the block's origin, and the reserved
tracks lie at y = 1.68 m um (m = 0, 1, 2 ...). The block's height is a multiple of
1.68 um, so the same tracks are reserved in every orientation. The block puts no
signal, power or fill shape on them. The chip places the block so that these
tracks land on its own reserved grid, and routes its nets over the block on them
at the minimum Metal5 width.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - ``dds_top``
     - ``dds_channel``
   * - GDS
     - whole block, partitions merged
     - the partition
   * - LEF abstract
     - pins, supply straps and obstructions, with the reserved Metal5 tracks left
       open
     - used inside the top only
   * - Liberty
     - slow, typical and fast
     - slow, typical and fast
   * - netlist
     - Verilog, with the partitions as instances
     - Verilog
   * - SPEF
     - slow, typical and fast
     - slow, typical and fast
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

The Makefile builds every view from a clean checkout.
