010 Whole sign-off runs of the top
==================================

Three whole sign-off runs read the routed top. Run 1 (top-08) read the layout of
37b5767 with the partition GDS of 19:55. Run 2 (top-12) read the layout of
e611e46, whose DEF is identical to that of bc36455, with the partition GDS of
21:28 that the partition's run C had read. Between them, group runs (top-10)
measured power and drop on the layout of bc36455.

Run 1
-----

Run 1 started at 20:17 on five cores and was stopped after 55 minutes, in the
extra DRC rules. A make of the project's checks at 21:00 had rebuilt both levels
under it, because the RTL had moved at 20:09 and 20:23, and that deleted both
GDS files. Sixteen checks had passed by then: lock, design, size, structure,
placement, antenna, crossings, routing, grid, electrical, corners, slack, macros,
constrained, exceptions and sdc. Equivalence, power, clocks and drop failed only
on their pending rows. Bench, mutants and gate simulation were open on the ring
level fault of record 009, and the RTL comparison on the RTL that had moved.

LVS could not judge the partition, and DRC looked inside it:

.. code-block:: text

   OPEN  lvs          11 of 12 items passed, 337 s
           error inside/dds_channel: nothing shows that this macro is clean: give its SPICE
           as netlist, or give its gds and sign that off first

Because no passing sign-off run of the partition existed yet, DRC checked the
partition's GDS in place. The main deck gave 1,024 ``metal1_pin_Offgrid``
markers, every one inside the kit's ``RM_IHPSG13_1P_BLDRV`` cell of the envelope
SRAM, whose pin shape sits at x = 0.001 um. Extra rules 1, 2, 4 and 5 gave no
marker before the run was stopped.

Power was 30.6 mW, of which 30.0 mW in the top's cells and 0.64 mW in the ring
SRAMs. The partitions counted 0 W, since no power was given for them. The worst
static drop was 2.69 mV on VDD (0.22%).

After run 1 only one whole sign-off ran at a time.

Partition power at the top
--------------------------

The group runs of top-10 set each partition's power to the 17.9 mW that the
partition's own power run measured. Total power rose from 30.7 to 102.3 mW. The
drop is the same 3.32 mV on VSS (0.277%) in both runs, so the partitions' power
does not show in it, and the drop stands for the top's own cells only.

Run 2
-----

Run 2 ran from 21:49 to 22:08 on the final layout. Every check that measures the
design passed. The five failed checks fail only on their pending rows, and the
two open checks wait on the partition and on the record:

.. code-block:: text

   FAIL  lvs          11 of 12 items passed, 657 s
           fail pending/*: nothing fails under the pending row dds_top:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 1132 s
           fail pending/*: nothing fails under the pending row dds_top:drc: remove the row
   OPEN  levels       0 of 1 items passed, 0 s
           fail dds_channel: build/signoff/chan_full/report.json says FAIL
   SIGNOFF FAIL dds_top (not signed off): 24 passed; failed: coverage, mutants, gatesim, drc,
   lvs; open: levels, record; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (top-08, 37b5767)
     - Run 2 (top-12, e611e46)
   * - verdict
     - none, stopped after 55 min
     - FAIL, 24 passed
   * - setup WNS, slow (est.)
     - slack passed, figure not recorded
     - +0.142 ns (shift, ``fab_rst_n`` recovery), func +0.453 ns
   * - hold WNS, fast (est.)
     - not recorded
     - +0.096 ns
   * - DRC markers (862 rules)
     - 1,024 inside the kit's SRAM cell, deck not finished
     - 0, partition as a black box
   * - LVS
     - open, partition not judged
     - clean, 47,963 instances, 22,351 nets, 384 ports
   * - bench runs passing
     - 4 of 8
     - 8 of 8
   * - gate simulation, netlists and starts
     - 8 of 16 tests
     - 16 of 16 tests, from three random starts and all ones
   * - mutants caught
     - not run (bench failed)
     - 93.3% (28 of 30), control 95%
   * - line and branch coverage
     - not run (bench failed)
     - 99.8%, 99.9%
   * - power, typical corner (est.)
     - 30.6 mW, partitions at 0 W
     - 102.3 mW, partitions at 17.9 mW each
   * - static drop, worst rail (est.)
     - 0.22% (2.69 mV, VDD)
     - 0.277% (3.32 mV, VSS)
   * - placed cells, cell area
     - not recorded
     - 22,344, 395,579 um2
   * - clock latency, skew, port register spread
     - not recorded
     - 1.946 ns, 0.342 ns, 0.211 ns

Run 3
-----

Run 3 (top-13) read the same layout as run 2, from 22:56 to 23:14 with
``--record``, after the partition's run D had passed and the top's pending rows
had been removed. Every check passed, and the run wrote its figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dds_top: 30 passed; not applicable: frozen, rebuilt, faults, record

With the partition's run D (ch-11) both levels now say SIGNOFF PASS on the
layouts of f397489 and e611e46. The figures of run 3 are those of run 2 in the
table above.

Not checked
-----------

- DRC and LVS at the top treat the partition and the kit's two-port SRAM as
  black boxes. The partition's own runs treat its SRAMs the same way, so the
  off-grid pin inside the kit's envelope SRAM cell that run 1 found is checked
  at neither level now.
- DRC does not check density, which is left to the chip's fill.
- Top slack treats each partition as its timing view. The project's flat
  timing check of the 21:03 top (the same layout) gives +0.070 ns setup on
  ``smp_clk`` at the slow corner and +0.084 ns hold at the fast corner.
- Power and drop are estimates, as the rows above say. The drop does not
  include the partitions' current.
- In the RTL comparison 46 of 12,008 compare points rest on 20,000 random
  cycles, not on a proof.
