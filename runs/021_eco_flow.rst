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
1,024 points. The release run top-25 passed this check, and why it differs was
not found here.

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
