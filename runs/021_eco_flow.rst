021 ECO flow: release 1.1's RING_LOW on release 1.0's routed top
=================================================================

Release 1.1 adds the RING_LOW register to the AHB slave (``u_ahb``). The
partition, its four placements, the pins and the outline stay as released, so the
change is taken into the routed top of release 1.0 (``build/dds_top/final``) by a
script, with make targets in ``mk/eco_flow.mk``. Every stage saves its own
database under ``build/eco`` and restarts from the one before. All runs used
cores 9 to 14 and six threads.

.. list-table::
   :header-rows: 1

   * - Target
     - Step
     - Time
   * - ``eco-synth``
     - the patched RTL through the top's synthesis script, constraints and slow
       partition view (``build/eco/synth/dds_top.v``, the ECO's ``files.synth``)
     - 5 s
   * - ``eco-cones``
     - ``scripts/eco_cones.py``: changed, new and removed registers, and the patch
       as data (``patch.json``, ``patch.txt``)
     - 62 s
   * - ``eco-patch``
     - ``flow/eco/patch.tcl`` on release 1.0's routed database
     - 6 s
   * - ``eco-route``
     - ``flow/eco/route.tcl``: detailed route of the patch, repair rounds,
       antennas, fill, extraction
     - 22 s
   * - ``eco-final``, ``eco-gds``
     - the top's own ``final.tcl`` and stream rule on the ECO's database
     - 3 s and 7 s
   * - ``test-eco-cones``
     - the cone check on a bad input (only ``u_timeline.`` may change), which must
       fail
     - 51 s

Two runs from ``eco-cones`` to ``eco-gds`` on an empty ``build/eco`` wrote the
same patch and the same DEF (md5 ``6a85bae8d162e4ae5a6f3e434d48d1f8``).

Cones
-----

Synthesis of the patched RTL rebuilt logic that the change does not touch: 2,786
register inputs and outputs differ in structure from release 1.0's netlist, most
of them in the electrode-bus stages, the snapshot mirrors and the phase
multiplier. The script therefore compares each end by structure first (buffers
and inverter pairs left out), then by 4,096 random patterns, and proves the ends
that simulation cannot tell apart with an SMT solver. 2,745 were proved equal. The
remaining ends all lie in the slave:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Cause
   * - ``u_ahb.low_threshold[8:0]``
     - 9 new
     - the RING_LOW register, reset to 64 (bit 6 held inverted by synthesis)
   * - ``u_ahb.hrdata[31:0]``
     - 32 changed
     - read mux with 0x18 and the new ID
   * - ``u_ahb.status_flags[2]``
     - 1 changed
     - ring low against the threshold
   * - ``u_ahb.write_index[4:0]``, ``u_ahb.write_pending``
     - 6 changed
     - address decode of 0x18
   * - ``u_ahb.hreadyout``, ``u_ahb.hresp``
     - 2 changed
     - response to a mapped 0x18
   * - removed
     - 0
     -

No port, macro pin or register outside ``u_ahb`` changed. Each net of a changed
cone is looked for in the routed start, by structure or by proof, and the gates
found there are reused. 269 nets were reused by proof, and 296 gates remain to be
built, with 305 new nets and 41 rewired register inputs.

The first patch searched the synthesized netlist of release 1.0 instead of the
routed one. Its repairs had rebuilt the push-order compare, so the patch copied
830 gates, among them a 48-bit ripple compare, and the first route read -7.36 ns
at ``u_ahb.status_flags[2]``. A proof bug hid the reuse at first: definitions
already sent to the solver in one batch were left out of the next, and every
claim came back as different.

Patch
-----

The patch stage locks every start cell, creates the cells and nets, and connects
the boundary by name. A start register is met through the net on its pin, a port
after its port buffer. Reset and scan enable come from the nearest leaf of their
trees with room under the fanout limit of 8; five leaves had none nearby and took
one pin over the limit, and the repairs buffer them. The old cones' gates that
drive nothing any more are removed, 244 of them. The new flops are swapped to
scan flops by ``flow/common/scan_swap.tcl``, take eight existing ``fab_clk``
leaves with room (only sinks are added), and enter a fabric-clock chain ahead of
``u_ahb.hrdata[19]``, whose scan input they take over.

New cells go first to the mean of their connections, then by timing-driven
incremental placement at a density of 0.95, then legalization. Fill is removed
only around the new cells, in windows that grow while the legalizer finds no
place: a scan flop needs a gap of 37 sites (16.8 um and its padding), which the
spine offers only up to 209 um away, so 6,523 fill cells went. Filler placement
refills the gaps.

Timing
------

The repairs run in rounds on extracted parasitics. A round buffers new gates
whose edge is slower than 0.45 ns on paths under 0.1 ns of slack, repairs design
and timing, and may size start cells, in place only: a cell that grows into a
neighbour gets its old size back. A round that leaves the worst setup slack no
better is taken back. The flow's own extraction read:

.. code-block:: text

   patched route   slow setup_wns -0.616 setup_tns -14.420 hold_wns 0.362
   round 1         slow setup_wns -0.174 setup_tns -0.976  hold_wns 0.362
   round 2         slow setup_wns -0.103 setup_tns -0.466  hold_wns 0.362
   round 3         slow setup_wns  0.043 setup_tns  0.000  hold_wns 0.362
   round 4         slow setup_wns  0.082 setup_tns  0.000  hold_wns 0.362

Sign-off (``--only slack,electrical``) on the final layout, against release 1.0's
release run top-25, in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
   * - ``func`` setup, slow
     - +0.758
     - +0.114
   * - ``func`` hold, slow / fast
     - +0.358 / +0.129
     - +0.357 / +0.129
   * - ``shift`` setup or recovery, slow
     - +0.605
     - +0.562
   * - ``shift`` hold, fast
     - +0.129
     - +0.129
   * - cells without fill
     - 20,981
     - 21,085
   * - cell area
     - 385,431 um2
     - 387,122 um2
   * - router DRC, antenna violations
     - 0, 0
     - 0, 0

The worst ``func`` path runs from ``ahb_haddr[2]`` through the old address decode
into ``u_ahb.write_index[4]``. Electrical passed 19 of 19 items and slack 48 of 48.
Equivalence with ``build/eco/synth/dds_top.v`` passed (``--only equiv``, 6 of 6
items, scan held off). Placement (3 of 3), routing (6 of 6) and antenna (1 of 1)
passed in ``--only placement,routing,antenna``.

DRC (``--only drc``, 69 minutes on four cores) failed on one rule inside the
partitions, which the ECO does not touch:

.. code-block:: text

   fail rule/metal1_pin_Offgrid: 1024 of '3.1 metal1_pin_Offgrid: metal1_pin layer is
   Offgrid (All features are on a drawing grid of 5 nm)' at (1309.77, 1871.52) in dds_top ...

The partition's own GDS, as ``build/dds_channel/final`` holds it, has 256 Metal1
pin corners 1 nm off the grid (the first at 913.431, 661.92), so its four
placements give 1,024. Release 1.0's top GDS in ``build/dds_top/final`` has the same
1,024 points.

All of them lie in the kit's single-port SRAM ``RM_IHPSG13_1P_256x16_c2_bm_bist``,
the envelope table, of which each partition holds one. Its bitline-driver cell
``RM_IHPSG13_1P_BLDRV`` has one Metal1 pin rectangle (layer 8/2, the deck's
``metal1_pin``) from (0.001, 3.900) to (0.601, 4.500) um in the cell's own
coordinates. Both of its vertical edges lie 1 nm east of the deck's 5 nm grid, so
all four corners are off it. The SRAM places the cell 64 times, half of them
mirrored, so in the partition 128 corners sit 1 nm east of a grid line and 128 sit
1 nm west of one.

We counted this in two ways, on one core. ``make sram-offgrid``
(``scripts/sram_offgrid.py``) reads a GDS with KLayout, counts the off-grid
corners of layer 8/2 by the cell that holds the shape, counts each cell's
placements through the hierarchy, and holds the total to KLayout's grid check of
the merged layer. ``make sram-offgrid-deck`` runs the kit's off-grid table alone
(``run_drc.py --table offgrid``) on the macro, and we ran the same table by hand
on the partition and top GDS files:

.. list-table::
   :header-rows: 1

   * - GDS
     - single-port SRAMs
     - ``RM_IHPSG13_1P_BLDRV`` placed
     - off-grid corners
     - ``metal1_pin_Offgrid``, off-grid table
   * - the kit's macro alone
     - 1
     - 64
     - 256
     - 256 (4 s)
   * - the partition, ``build/dds_channel/final``
     - 1
     - 64
     - 256
     - 256 (82 s)
   * - the top, ``build/dds_top/final``
     - 4
     - 256
     - 1,024
     - 1,024 (233 s)
   * - the ECO's top, ``build/eco/final``
     - 4
     - 256
     - 1,024
     - 1,024 (217 s)

The partition and top files were those of the stage folders when we counted,
from later flow runs, which streamed them twice in that time. The off-grid table
ran on the first streams, and the script gave the same figures on both. Both put
the first corners at (913.431, 661.92) in the partition and (1309.769, 1871.52) in
the top, where eco-03 printed (1309.77, 1871.52), so the SRAMs sit where they sat
in eco-03. The ECO's GDS is the layout of eco-03 and eco-04 (DEF md5
``6a85bae8``). The off-grid table broke no other rule in any of these files, and
found nothing in the two-port SRAMs (two in each partition, three in the top).

The release run top-25 passed because sign-off checks the kit's macros as black
boxes, and, as in top-24, it left the partitions out of the top's DRC on the
partition's passing run. The partition's own runs leave its SRAMs out the same
way, as the release run ch-17 notes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 676 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

eco-03 had no verdict of the partition beside it, so DRC read the partitions in
place, and the single-port SRAM inside each with them. The markers are in the
kit's own layout, which the block uses unchanged, so nothing in the block needs
to change. *Trestle-DDS integration notes* give chip integration these figures
under "DRC inside the block".

Frozen figures
--------------

``--only frozen`` passed ports, pins, pin order and outline, and failed as
expected on placement and the clock tree:

.. code-block:: text

   fail placement: 244 changes: _13596_ (removed), _13618_ (removed), ...
   fail clock_tree: 9 changes: u_ahb.low_threshold[0]$_DFF_PN0_ (added), ...
   cells_added 348  cells_removed 244  cells_resized 9  cells_moved 0  nets_rerouted 1332

The 244 names are the dead gates in ``build/eco/patch/removed.txt``. Bounds from
the size of the change:

- cells added: 296 cone gates and 9 flops, with at most one repair buffer for
  every four new nets (76), so 400 at most. The repairs added 43.
- cells removed: the dead gates cannot outnumber the read mux, decode and compare
  that replace them, 300 at most.
- cells resized: at most one start cell for each of the 41 rewired registers.
- cells moved: none.
- nets rerouted: the 305 new nets and 395 other nets whose pins changed in the
  patch, and up to 105 in the repairs, 805 in all. The router reroutes further
  nets in the regions that it reopens (1,332 in all here), so twice that, 1,600.

What failed on the way
----------------------

- The legalizer failed (DPL-0036) on the scan flops with fill removed 6 um
  around the new cells, hence the growing windows.
- Timing-driven placement of the new cells crashed inside its own repair; with
  ``-keep_resize_below_overflow 0`` it ran and gave -0.510 ns at global route,
  against -0.769 ns without timing.
- Control nets are kept from repairs, so connecting to them failed (ODB-0373)
  until the patch lifted that for each connection.
- With every start cell kept from sizing, the repairs changed nothing on paths
  through the old decode and stayed at -0.45 ns. Sizing in place without a check
  left an overlap and two padding faults, because a cell given its old size back
  had moved. Each such cell now returns to its recorded place and orientation.
- Buffers on every new gate with a load more than 80 um away fed on each other
  over the rounds and took setup to -6.1 ns. Aiming repair 0.5 ns above the
  margin reached the release's own paths and resized hundreds of cells, down to
  -19.5 ns in a later round. Both led to the rule that a worse round is taken back.
- Handing the new loads of slowed start nets to a buffer made setup worse
  (-0.138 ns) and was dropped.
- At a placement density of 0.9 the same rounds ended at -0.049 ns in the flow
  and -0.030 ns at sign-off. 0.8 ended at -0.162 ns, 0.95 at +0.082 ns.

Not run
-------

The whole sign-off of the ECO configuration, LVS on the ECO's GDS, the strict
antenna deck, static drop, crossings for the new flops, and the project's
scan shift simulation through the lengthened chain were not run here. All but
the strict antenna deck ran later on the same layout, in the recorded run eco-04
and the checks of ``make signoff`` (record 023), and passed.
