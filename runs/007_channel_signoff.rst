007 Whole sign-off runs of the partition
========================================

Four whole sign-off runs read the routed partition. Runs A to C ran on six
pinned cores into ``build/signoff/chan_full``, which every run empties first,
and run D ran on eight cores into ``build/signoff/dds_channel.whole`` with
``--record``. Run A (ch-07) read the layout of 6fe06d6. Runs B (ch-09), C
(ch-10) and D (ch-11) read the layout of f397489, which 6f16c35 left unchanged.
Before run C the final stage was rebuilt at 21:00 and the GDS was streamed again
at 21:28, and run D read that same DEF and GDS.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A (ch-07)
     - Run B (ch-09)
     - Run C (ch-10)
     - Run D (ch-11)
   * - time, wall
     - 19:30, 21 min
     - 19:57, 12.6 min
     - 21:29, 14.1 min
     - 22:46, 10 min
   * - verdict
     - FAIL, 7 passed
     - FAIL, 7 passed
     - FAIL, 25 passed
     - PASS, 28 passed
   * - failed
     - 14 checks, each only on its pending row
     - 14 checks, each only on its pending row
     - coverage, only on its pending row
     - none
   * - open
     - bench, coverage, mutants, gatesim, structure, power, ir, record
     - bench, coverage, mutants, gatesim, structure, power, ir, record
     - mutants, gatesim, record
     - none
   * - setup WNS, func, slow
     - +0.123 ns
     - +0.176 ns
     - +0.176 ns
     - +0.176 ns
   * - hold WNS, func, fast
     - +0.086 ns
     - +0.075 ns
     - +0.075 ns
     - +0.075 ns
   * - placed cells, cell area
     - 17,370, 275,802 um2
     - 17,226, 275,725 um2
     - 17,226, 275,725 um2
     - 17,226, 275,725 um2
   * - DRC (862 KLayout rules), router violations, antennas
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - LVS
     - clean, 42,559 instances, 17,588 nets, 126 ports
     - clean, 42,404 instances, 17,444 nets, 126 ports
     - pass
     - clean, 42,404 instances, 17,444 nets, 126 ports
   * - clock latency, skew (slow)
     - 1.262 ns, 0.137 ns
     - 1.258 ns, 0.137 ns
     - 1.258 ns, 0.137 ns
     - 1.258 ns, 0.137 ns
   * - power, typical corner, workload
     - not run (bench failed)
     - not run (bench failed)
     - 18.03 mW
     - 18.03 mW
   * - static drop, worst rail
     - not run
     - not run
     - 0.054% (0.65 mV, VSS)
     - 0.054% (0.65 mV, VSS)

A pending row lists a check that is known to fail. Once the check passes, the
sign-off fails the row itself ("nothing fails under the pending row ... remove
the row"), so in runs A and B the layout, timing, equivalence, DRC and LVS
checks had in fact passed. The rows were closed as group runs confirmed each
check on the final layout.

Open items in runs A and B
--------------------------

- bench: in run A every run of the top testbench failed with ``event word write
  0x24 got ERROR``. The testbench's AHB driver changed the bus at the rising
  edge, and on some edges the RTL simulator ran it before the slave's flops, so
  a write was seen a cycle off. The testbench now drives and samples at the
  falling edge (985de1c). In run B the workload failed later with ``channel 2:
  sample of cycle 3800 is -1573, model 8131``.
- structure: ``test_mode`` is unread in the partition, which the design allows.
  It is now listed under ``[[allow]]`` (5777b08).
- power and ir: both need the workload's activity, so they could not run while
  the bench failed.

By run C the ring fix of record 009 had landed, every bench run passed, and the
power and drop checks ran for the first time.

Run C
-----

The verdict and the lines of its open checks:

.. code-block:: text

   OPEN  gatesim      2 of 16 items passed, 785 s
           fail synth/test=workload: fails from seed1, seed2, seed3: BENCH FAIL 1 failures,
           after: FAIL [5000] electrode bus ready 0 or valid 1 high in reset
   OPEN  mutants      1 of 2 items passed, 846 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dds_channel: run once with --record, and commit it
   SIGNOFF FAIL dds_channel (not signed off): 25 passed; failed: coverage; open: mutants,
   gatesim, record; not applicable: frozen, rebuilt, levels, goals, faults

- coverage: lines and branches are both at 100%. The check fails only on its
  pending row, which has been removed since.
- gatesim: 14 of 16 tests fail on the synthesized and final netlists from
  random start states, at 5 ns, while ``fab_rst_n`` is still low. The top's RTL
  registers around the partition netlist start at random, and where a reset
  already stood low from time zero they saw no falling edge, so they cleared
  only at the first clock edge, the same edge on which the testbench judged the
  electrode bus outputs. The common start of the testbench now lets both resets
  fall after time zero and judges outputs only after each clock's first edge in
  reset (185c8e3, bcefd10). A gate simulation run alone at 22:45 passes from
  every start. Record 011 gives the details.
- mutants: 25 of 30 caught against 85% needed. The survivors lie in
  ``envelope.sv``, ``update_apply.sv``, ``tone.sv`` and ``update_fifo.sv`` (for
  example ``u_envelope.moving`` stuck at 1, ``u_update_fifo.empty`` stuck at 1),
  and called for sharper tests. A mutants run alone at 22:09 on the testbench of
  ff4626a gave the same 25 of 30. With the envelope tests of record 011 a run
  alone at 22:45 passes, catching 29 of 30 and 16 of 20 in the control set.
- record: the verdict of a run is kept in ``runs/signoff.csv`` only by a run
  with ``--record``, which run D made.

Run D
-----

Run D read the same layout as run C, with the testbench fixes of record 011 and
no pending row left for the partition. Every check passed, and the run wrote its
figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  gatesim      16 of 16 items passed, 526 s
   PASS  mutants      2 of 2 items passed, 593 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dds_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Mutants caught 29 of 30 (96.7%) and 16 of 20 in the control set (80%), and
coverage stayed at 100% of lines and branches. The layout figures are those of
runs B and C.

Not checked
-----------

- DRC and LVS treat the kit's SRAMs as black boxes, and DRC does not check
  density, which is left to the chip's fill.
- Equivalence and the RTL comparison hold ``scan_en`` and ``test_mode`` at 0
  and leave out the scan outputs. Of the 7,113 compare points, 203 in run C and
  167 in run D rest on 20,000 random cycles rather than a proof.
- Power comes from a run without cell delays, so glitch power is left out, and
  the drop is static with ideal supplies at the TopMetal1 pins.
