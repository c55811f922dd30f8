001 First synthesis and placement of the partition, and the tone count
======================================================================

Run ch-01 took ``dds_channel`` with ``TONES`` = 2 (RTL of cf37c29 and ff7c447)
through synthesis, floorplan, scan swap, power grid and placement with the flow
of c57365e. Both corners were loaded, scan flops and the three clock gates were
in, and clocks were ideal. The same figures came from a clean export of the
commit and from the checkout. Runs ch-02 to ch-04 were trial syntheses of the
committed channel RTL of da0ca3e at one, two and three tones, made to choose the
tone count.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (ch-01)
     - First synthesis
     - Placed
   * - cells, SRAMs included, no fill
     - 14,567 (2,124 registers)
     - 16,340
   * - standard-cell area
     - 218,674 um2, or 249,583 um2 with scan flops
     - 264,325 um2
   * - utilization
     - 50.7% at the floorplan
     - 54.2% over the rows
   * - setup WNS, slow, ideal clocks
     - not run
     - +0.782 ns, TNS 0
   * - hold WNS, ideal clocks
     - not run
     - -0.445 ns slow, -0.179 ns fast

The die is 1009.92 x 756.00 um. Placement added 12% to the synthesized count.
Repair inserted 1,597 buffers, 569 of them behind the tie cells of SRAM
tie-offs, and timing repair removed 467 cells and inserted 438.

The worst setup path runs from ``g_tone[1].u_tone.amplitude_final[*]`` to
``u_amp_mult.partial_low[24]``. It is 36 cells of logic with almost no wire,
arriving at 6.09 ns against 6.79 ns required, with 0.40 ns of scan flop setup.
The recovery group (``rst_n`` through a nine-buffer tree) keeps +0.76 ns. The
hold misses are all on SRAM address and data pins with ideal clocks (for
example ``u_update_fifo.u_sram_high.u_macro/B_ADDR[*]``), which we left to hold
repair after the clock tree.

Tone count
----------

The plan allows one to three tones per channel after trial synthesis and sets
the partition at about 16,000 placed cells. We count the placed partition
without fill against that figure, because repair buffers and tie cells are part
of what is placed four times. The trial syntheses reported:

.. code-block:: text

   TONES = 1    cells 10046   registers 1615   area 377476.487
   TONES = 2    cells 14662   registers 2124   area 439995.192
   TONES = 3    cells 19240   registers 2633   area 503334.912

.. list-table::
   :header-rows: 1

   * - ``TONES``
     - Synthesized (trial)
     - Placed
     - Against 16,000
   * - 1
     - 10,046 (ch-02)
     - not placed
     - about 11,300 at the 12% growth of ch-01
   * - 2
     - 14,662 (ch-03), 14,567 in the flow (ch-01)
     - 16,340 (ch-01)
     - 2% over
   * - 3
     - 19,240 (ch-04)
     - not placed
     - already 20% over at synthesis

Two tones come nearest the target, and they are the two motional sidebands
of the plan, so ``TONES`` stays 2. One tone would leave the partition about
30% short, and three would start above the target before any repair. The
trial figures use fan-out wires and ideal clocks, and their slack (-0.75 to
-0.93 ns before repair) was not used for the choice.

The routed partition later came to 17,226 cells (ch-09). The count rule looks
at the partition alone. The block as a whole is over its size because of the
top, which record 003 covers.

Checks that ran
---------------

- The CI checks in the functional and shift modes: no constraint that matches
  nothing, no unconstrained endpoint, three SRAMs legal inside the core, clean
  placement with padding, every supply pin connected and a clean grid check on
  both nets.
- No supply shape on any of the 451 reserved Metal5 tracks.
- The equivalence checker proves the placed, stitched netlist equal to the RTL
  with ``scan_en`` at 0.
- The early sign-off run on the placed DEF gives SIGNOFF PARTIAL with lock,
  sdc, constrained and exceptions passing over 13,114 timed endpoints.
- The floorplan check passes, with two chains of 1,062 flops.

Not checked
-----------

- No clock tree, routing, IR drop or DRC at this stage.
- Hold was not repaired. The SRAM input misses are taken up in record 005.
- Shift mode was timed once by hand on the placed database (setup +17.19 ns
  slow, hold misses on the same SRAM pins as in the functional mode). The flow
  leaves ``scan_en`` and ``test_mode`` free, so its repairs see the shift paths
  at the functional period.
- A trial global route found 27 gcell edges over the reduced capacity at the
  south-east corner of the lower FIFO SRAM, all with free tracks.
