003 First synthesis and placement of the top, and its size
==========================================================

Run top-02 built ``dds_top`` from a clean build folder at 19:36 with the flow of
630bad2 and the RTL of 4762644. The partitions entered as the abstract and
timing views that the partition flow wrote from its routed layout of 19:28, with
every signal pin on the south edge. Scan flops and clock gates were in, and
clocks were ideal.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (top-02)
     - First synthesis
     - Placed
   * - top cells, no fill (3 SRAMs and 4 partitions besides)
     - 15,514 (3,253 registers)
     - 18,841
   * - standard-cell area
     - 270,747 um2, or 318,093 um2 with scan flops
     - 345,732 um2
   * - utilization of the 591,763 um2 of rows
     - 53.8% at the floorplan
     - 58.4%
   * - setup WNS, slow, ideal clocks (est.)
     - not run
     - +0.76 ns smp_clk, +1.20 ns fab_clk, TNS 0
   * - hold WNS, fast, ideal clocks
     - not run
     - -0.26 ns (fab_clk, SRAM ``A_DIN``)

The die is 2100.00 x 1965.60 um, with partitions of 1009.92 x 756.00 um, a spine
of 423.36 um and channels of 39.84 um. Placement added buffers on ``scan_en``,
the resets and long wires. The ring band holds 647 cells, 89 read data
registers are fixed at their SRAM pins, and each electrode-bus stage (196 cells)
is fenced at its own end of the spine.

The worst ``smp_clk`` path runs from ``u_ring.fetch_data[17]``, fixed at its SRAM
pin in the band, to the first partial product of ``u_timeline.u_phase_mult`` in
the spine centre. The worst ``fab_clk`` path runs from ``ahb_haddr`` (5.0 ns input
delay) to the ``u_ahb.hrdata`` read mux. Earlier placements of the same day
gave +0.69 / +1.46 ns before the read data registers were fixed at their pins,
when 31 SRAM ``B_DOUT`` pins were over their 60 fF limit.

Size against the estimate
-------------------------

The plan gave the top about 12,000 cells. It came out larger at every stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Top cells
     - Against 12,000
     - Run
   * - first synthesis
     - 15,514
     - +29%
     - top-02
   * - placed
     - 18,841
     - +57%
     - top-02
   * - routed, with clock trees and hold repair
     - 22,344
     - +86%
     - top-09

The excess is mainly in flops: the six-entry
prefetch queue, the pending coherent table, the status snapshot with its
mirrors, a dispatch register for each channel and both bus stages. We
therefore take the measured count as the top's size and correct the planned
figure. No logic is added or removed to meet the estimate. The spine had been
sized from the ring SRAM stack and not from the estimate, which would have
filled it to about 41%, so the measured top fits it at 53.8% at the floorplan,
inside the band of 4 points around the planned 54%.

With four routed partitions of 17,226 cells (ch-09) the block holds 91,248 cells
against the about 76,000 of the requirements. The partition's count follows the
tone rule of record 001, so the difference is the top's.

Checks that ran
---------------

- The early sign-off run on the placed DEF gives SIGNOFF PARTIAL, with lock,
  constrained (19 items), exceptions and sdc passing.
- The supply grid check passes on both nets, and no Metal5 supply shape or via
  lies within spacing of a reserved track.
- After placement no slew, load or fanout limit is missed.

Failed or not checked
---------------------

- The floorplan check failed on a placement of 19:34 with 15 findings:
  utilization 58.1% against 54% with 4 points of band, rows that start 0.68 um
  inside the 5 um macro halo at all seven macros, and no ``set_routing_layers
  -signal`` in the top's flow scripts. The routing layers were set later, and
  the halo and utilization findings stay open in the pending list.
- The hold misses on SRAM inputs were left for hold repair after the clock tree
  (record 005).
- No clock tree, routing, IR drop or DRC at this stage.
