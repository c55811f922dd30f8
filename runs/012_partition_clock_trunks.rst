012 Clock nets into the partitions as trunks
=============================================

At the top the last ``smp_clk`` buffer of each leg of the H (``smp_clk_legN``)
drives only the clock pin of its partition, and an antenna diode. The partition
is a macro in the top's database, so the flow and the compliance report took
that net for a leaf: the flow did not hold it to Metal4 and Metal5, and the
report did not look at its layers. Inside the partition the pin feeds the
partition's own tree, so under the mask-set rule (trunks run from the root to the
last buffer level above the leaves) the net is a trunk.

Fix
---

A net into the clock pin of a hardened block now counts as a trunk, and only
register and SRAM clock pins end one. Both the flow (``trunk_nets`` in
``flow/common/trunks.tcl``) and the report find such pins by query: the master is
a block, its timing view marks the pin as a clock, and the view is not a memory.
The partition's view gives ``smp_clk`` with ``clock : true``, and the ring SRAMs'
views carry a memory group, so their clock pins stay leaves. The top's report
reads the partition's slow view for this (6bcd674, 6b45b09).

The new case ``tests/cases/compliance/partition_clock.def`` clocks a small block
and an SRAM from two buffers, both nets on Metal3 for over 20 um. The report
before the change passes it (1 trunk, 2 leaves). With the change it fails on the
block's net alone:

.. code-block:: text

   FAIL compliance partition_clock: 1 trunk segments below Metal4 (2 trunks with 1 segments below Metal4, ...)
   trunks into block clock pins: 1
     block_clk to u_block/clk: Metal3 24.44 um, Metal4 14.69 um; 1 segments below Metal4 beyond pin access

Layout of top-13 under the new definition
-----------------------------------------

The report with the new definition, run on the routed database of top-13, finds
four trunks more (135 against 131) and three segments below Metal4, on two of the
four legs:

.. code-block:: text

   smp_clk_leg0_out to u_chan0/smp_clk: Metal2 3.22 um, Metal3 2.12 um, Metal4 10.70 um; 0 segments below Metal4 beyond pin access
   smp_clk_leg1_out to u_chan1/smp_clk: Metal2 1.04 um, Metal3 3.24 um, Metal4 13.22 um; 0 segments below Metal4 beyond pin access
   smp_clk_leg2_out to u_chan2/smp_clk: Metal2 6.51 um, Metal3 14.12 um, Metal4 10.70 um; 2 segments below Metal4 beyond pin access
   smp_clk_leg3_out to u_chan3/smp_clk: Metal2 6.51 um, Metal3 1.16 um, Metal4 22.46 um; 1 segments below Metal4 beyond pin access
     smp_clk_leg2_out Metal3 14.12 um at (897.50, 781.10)
     smp_clk_leg2_out Metal2 6.08 um at (897.50, 781.10)
     smp_clk_leg3_out Metal2 5.66 um at (1187.42, 792.86)

The legs of u_chan2 and u_chan3 reached the buffer and the diode over Metal2 and
Metal3 runs longer than a row. Top-13 stays as recorded, so ``own_compliance``
is listed in ``signoff/pending`` until the top is built again.

Rerouted top
------------

Top-14 reran the top from global route on the placement and tree of top-13, with
the four legs held to Metal4 and Metal5 (133 held nets at global route, 135 at
detailed route). Every leg now reaches its partition on Metal4 and Metal5, with
only vias and jogs of up to 1.44 um at the pins:

.. code-block:: text

   smp_clk_leg2_out to u_chan2/smp_clk: Metal2 1.21 um, Metal3 1.24 um, Metal4 18.56 um, Metal5 17.82 um; 0 segments below Metal4 beyond pin access
   PASS compliance dds_top: 135 trunks with 0 segments below Metal4, 7290 padded cells with 0 crowded, 77366 Metal5 shapes with 0 on reserved tracks

Top-15 (record 013) changed the grid, and with it the placement. Its first
detailed route took one fabric-clock crossing under a sample-clock trunk on a
0.83 um Metal3 hop, 2 um from the nearest pin
(``clknet_6_8__f_smp_clk_top_out`` at (699.65, 965.06)), which the report
counts as a stray. The flow now checks the trunks after detailed routing as the
report does and routes any such net again on its own (f8a907f). One round found
a way over Metal5, and top-15 passes with 133 trunks and no segment below Metal4.

.. list-table::
   :header-rows: 1

   * - Layout
     - Trunks
     - Segments below Metal4 beyond pin access
     - Flow setup WNS, slow (est.)
     - Flow hold WNS, fast (est.)
     - Router DRC
   * - top-13, old definition
     - 131
     - 0
     - +0.082
     - +0.104
     - 0
   * - top-13, new definition
     - 135
     - 3
     - same layout
     - same layout
     - same layout
   * - top-14
     - 135
     - 0
     - +0.056
     - +0.092
     - 0
   * - top-15
     - 133
     - 0
     - +0.607
     - +0.120
     - 0

Top-14 and top-15 were built on the netlist synthesized for top-13, before the
reset-crossing RTL of b4302d5, and were judged by the flow's extraction only. No
sign-off group read them, so sign-off slack, DRC, LVS and antennas on these
layouts are not checked.
