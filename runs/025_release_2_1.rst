025 Release 2.1: the ring-low event and minor revision 0x01 in metal
=====================================================================

Release 2.1 makes ``IRQ_STATUS[5]`` a ring-low event that a write of 1 clears, and
sets ``ID`` to 0x0DD5_0201, in metal alone on release 2.0's routed top. The head
keeps release 2.0's RTL, testbench and model, and rebuilds release 2.0's layouts to
the byte (DEF md5 ``639a7b24`` and ``1780a88e``). The RTL, testbench and model
changes are patches under ``eco/`` that ``make eco-src`` applies to a copy, and the
metal change is the patch list ``eco/metal.txt``, which scripted stages apply to
release 2.0's routed database (``mk/eco_flow.mk``). Rows DR-42 to DR-46 of the
design review give the cases that shaped the method.

The flow, the checks and the testbench being in, ``make signoff RECORD=1`` ran on a
clean clone of 16dd85a with an empty ``build`` folder and the lock folder beside
it, from 19:32 to 20:30 (57 min 37 s). It built both levels from RTL to GDS and the
metal change on the routed top, ran one whole sign-off a configuration in turn
(ch-24, top-33, eco-09), then every project check with its failing case. The same
checkout then built the hand-off views of both releases, read release 2.0's top
views back into a chip, ran ``make test-handoff`` and the release runs (ch-25,
top-34, eco-10). Every layout equals the working checkout's:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF md5
     - GDS md5
   * - partition, release 2.0 and 2.1
     - ``639a7b24``, as release 2.0
     - ``05cb93b8``
   * - top, release 2.0
     - ``1780a88e``, as release 2.0
     - ``0e89be71``
   * - top, release 2.1
     - ``eb74f54e``
     - ``66fbdc3e``

The GDS files are now written without a time stamp, so their digests repeat; the
ones that release 2.0 handed off carried one. The partition's rebuilt GDS against
release 2.0's hand-off copy differs on no layer (``scripts/mask_compare.py``,
0 of 33 layers changed).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dds_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dds_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dds_top_eco: 31 passed; not applicable: rebuilt, faults, record

The project's checks then passed, 23 steps of 23, among them:

.. code-block:: text

   eco-own-checks    CHECK PASS eco_flat_timing, eco_skew, eco_compliance, eco_tm2,
                     eco_current_density, eco_clock_slew
   eco-gate-checks   CHECK PASS scan shift dds_top (final netlist), xcheck dds_top (final netlist)
                     CHECK PASS scan chain lengths of release 2.1 equal release 2.0's: 0=1075 1=1077
                     2=1075 3=1077 4=1075 5=1077 6=1075 7=1077 8=1304 9=1310 10=505 11=504
   check-spares-eco  CHECK PASS spares dds_top
   eco-wires         CHECK PASS wires
   mask-compare      PASS mask comparison dds_top: 6 of 38 layers changed, none outside Metal1 Via1
                     Metal2 Via2 Metal3 Via3 Metal4; masks cut again: Via1 Metal2 Via2 Metal3 Via3 Metal4
   equiv-eco-top     pass (1,415 of 1,415 compare points proved)
   test-eco-bench    pass (every new check fails on release 2.0's RTL)

The hand-off passed its checks, and every abstract equals release 1.0's:

.. code-block:: text

   PASS abstract comparison dds_channel: outline, 126 pins and 575 obstruction shapes on 6 layers as listed; 0 differences excused; antenna data differs on 118 pins
   PASS abstract comparison dds_top: outline, 384 pins and 1282 obstruction shapes on 7 layers as listed; 0 differences excused; antenna data differs on 381 pins
   PASS abstract comparison dds_top: outline, 384 pins and 1282 obstruction shapes on 7 layers as listed; 0 differences excused; antenna data differs on 381 pins
   PASS read-back: every timed port of the block is timed through its views, none more than 0.05 ns better but the excused
   PASS view comparison: 382 pins with the same arcs; 28 tables on 18 pins moved by more than 0.005 ns

The third abstract line is release 2.1's hand-off, and the last line compares its
slow top view with release 2.0's. The release
runs then passed with the lock and the record compared, from 20:32 to 20:53:

.. code-block:: text

   SIGNOFF PASS dds_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dds_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dds_top_eco: 32 passed; not applicable: rebuilt, faults

``runs/signoff_excerpts.rst`` gives their lines. ``.ci/run`` passed on a clean clone
of 16dd85a with an empty ``HOME``, 19 of 19 steps in 14 min 42 s while the recorded
run used the machine beside it.

The spares
----------

The event needs one register and the terms that set it, clear it and read it. The
nearest fabric-domain spare flop to the slave's ``IRQ_STATUS`` logic is
``spare_c011_flop`` at (961.4, 1039.5) um. It is clocked from ``fab_clk``'s leaf 49
and reset by ``control_net919_0_56_out``, a leaf of the ``fab_rst_n`` tree that
resets ``irq_status``, so the register keeps the reset that the specification
asks for. Its cluster lies 20 to 60 um from every net that the change taps: the
flag ``u_ahb.status_flags[2]`` at (942, 1017), its next value ``_01934_`` from
``remap5662``, the write decode ``_00777_`` from ``_13806_`` at (977, 1024), which
is low in the data phase of an ``IRQ_STATUS`` write, the buffered ``hwdata[5]``
``net1787``, and the loads of the old flag, ``_13975_/A2`` (the ``IRQ_STATUS[5]``
term of ``hrdata[5]``) and ``_26453_/A1`` (the interrupt term).

.. code-block:: text

   rise       = ring_low & ~flag              inv (flag), a22oi
   clear_n    = hwdata[5] ? write_n : 1       mux2, its A0 moved to the cluster's tie-high
   event_next = ~a22oi(event, clear_n, ring_low, flag_n), inverted by nand2 with both inputs joined
   read       = event & clear_n                a21oi with B1 left on its tie-low, xnor2 with B left on its tie-low

Two spare pins could not be reached. The ``nor2``'s inputs and the ``a21oi``'s
``B1`` sit under the cluster's own tie-low wiring, which passes through their vias
to reach the other cells, so the router found no access to them once every other
wire was fixed (DRT-0073). The mapping above keeps those pins on their ties, where
the ``a21oi`` is a ``nand2`` and the ``xnor2`` an inverter, and the spare-cell check
accepts a used gate's input on a tie of its own cluster as a constant.

The list names seven spares, 24 pin moves, six new nets, six cut nets and 13 routed
nets: 16 nets in all, the bound on nets rerouted that ``signoff/dds_top_eco.toml``
took before its first frozen run. ``python3 scripts/eco_metal.py check`` holds the
lists to the moves.

The method
----------

- ``edit`` moves the pins on release 2.0's database. Each move takes the keep flag
  off its cell and nets and gives it back at once (24 pairs of ``keep flag off``
  and ``keep flag on`` lines), and the load stage gives every cell and net the flag
  that release 2.0 had.
- ``cut`` takes each departing load's via and the dead branch that served only it,
  through Metal2 and a via stacked on the pin, down to the first joint. A via that
  may not change (Via4 up) ends the walk with the segment below it, so no landing is
  left alone. The flag keeps its Metal5 branch to x = 1023.36 um as a stub ending
  on Metal4, which the router reports as one dead end.
- ``route`` reads a copy of the cut design in which every wire is ``FIXED``, routes
  on Metal2 to Metal4 and adds wire only to the nets with open pins.
  ``splice`` takes that wire into the cut design by net name, and fails if the
  router took a wire of any net or added wire to a net outside the patch.
- ``load`` and the top's own final stage give the database, DEF, netlist,
  parasitics and GDS.

Attempts that failed
--------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
     - What followed
   * - An incremental route session on the routed top, with the pins moved inside it
     - The router trimmed the flag's dead branch with its Metal5 and Via4, joined
       ``net1787`` to its Metal5 wire through a new Via4, and moved the scan-enable
       net ``control_net920_0_154_out`` out of the way
     - rejected: Metal5 and Via4 change, and a net outside the patch moves
   * - The same with every other net kept and the patch's nets held to Metal2 to
       Metal4
     - The nets with Metal5 wire (the flag, ``net1787``) were routed anew, and the
       scan-enable net still moved
     - rejected
   * - A copy with every wire ``FIXED``, the pins moved inside an incremental session
     - The session took the ``FIXED`` wires of the nine changed nets
     - pins moved before the route, with no session
   * - The same with the pins moved before the route
     - 13 pins had no access: the stubs' Metal2 over them stayed
     - the cut takes the dead branch, not the via alone
   * - The same with the dead branch taken
     - ``spare_c011_a21oi/B1`` had no access, under the tie-low's pass-through
     - the mapping above
   * - The same with the mapping above
     - the router added a patch to a lone Via2 top of a tie stub, and left one short
       beside a stub
     - the cut goes on through a lone via; the route then ends with 0 violations
   * - The first timed layout, with ``IRQ_STATUS[5]`` read through its next value as
       the other bits are
     - setup -0.398 ns on ``ahb_hwdata[1]`` to ``hrdata[5]``, through the threshold
       compare, the rise, the event's next value and the read mux
     - the specification reads bit 5 with a same-cycle clear but without a same-cycle
       rise, so the compare stays off the read path: +1.007 ns
   * - The first frozen run (eco-06, on f24c7d9, the commit with the goals)
     - ``[frozen].layers`` listed the layers allowed to change, where it names those
       held, so every Metal1 to Metal4 and Via1 to Via3 change failed; the figures
       were already 0 cells added, removed, resized and moved and 15 nets rerouted
     - ``layers`` names Via4 to TopMetal2 (69ea0d4); the goals are unchanged

Frozen figures
--------------

``signoff/dds_top_eco.toml`` took its goals in f24c7d9, before the first frozen run.
eco-09 measured them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0 each
     - 0 each
   * - nets_rerouted
     - at most 16, the patch's list
     - 15
   * - ports, pins, pin order, outline, placement, base layers, clock tree
     - unchanged
     - 0 changes each
   * - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged
     - 0 changes each

The sixteenth net, ``_13437_``, only moves its one pin from revision bit 0's
tie-high to its tie-low cell and has no wire.

The rerouted nets
-----------------

``make eco-wires`` compares the routed DEF with release 2.0's net by net.
Elements are the DEF's wire segments, vias and patches:

.. code-block:: text

   _00548_                 changed  pins -1 +1 wires -4 +4    bit 0, from u_low to u_high
   _00777_                 changed  pins -0 +1 wires -0 +9    IRQ_STATUS write, complement
   _01934_                 changed  pins -0 +1 wires -0 +9    next value of the flag
   _13437_                 changed  pins -1 +1 wires -0 +0    u_high's net, now on u_low
   eco_clear_n             new      pins +3 wires +14
   eco_event_next          new      pins +2 wires +13
   eco_event_next_n        new      pins +3 wires +9
   eco_flag_n              new      pins +2 wires +7
   eco_read                new      pins +2 wires +27
   eco_read_n              new      pins +2 wires +12
   net1787                 changed  pins -0 +1 wires -0 +22   buffered hwdata[5]
   spare_c011_flop_q       changed  pins -0 +3 wires -0 +30   the event
   spare_c011_tiehi0_out   changed  pins -5 +1 wires -16 +6
   spare_c011_tielo0_out   changed  pins -2 +0 wires -9 +0
   spare_c011_tielo1_out   changed  pins -7 +0 wires -34 +0
   u_ahb.status_flags\[2\] changed  pins -2 +1 wires -8 +35  the flag, its stub kept

Every wire lost is a via on a departing pin or the dead branch below it, on Metal2
to Metal4 and Via1 to Via3, and every wire gained lies on Metal2 to Metal4. The
flag keeps its Metal5 segment from x = 1013.28 to 1023.36 um and both Via4s.

New paths
---------

``make eco-paths`` takes the worst path through each routed net, setup at the slow
corner and hold at the fast one, on the extracted layout of eco-09:

.. list-table::
   :header-rows: 1

   * - Net
     - Worst setup path
     - Setup
     - Worst hold path
     - Hold
   * - ``eco_read``, ``eco_read_n``, ``eco_clear_n``, ``net1787``
     - ``ahb_hwdata[5]`` to ``hrdata[5]``
     - +1.007
     - flop Q or ``write_index[2]`` to ``hrdata[5]`` or the flop
     - +0.402 to +0.706
   * - ``eco_event_next``, ``eco_event_next_n``, ``_01934_``
     - ``ahb_hwdata[1]`` through the threshold compare to ``spare_c011_flop/D``
     - +1.134
     - the flag to ``spare_c011_flop/D``
     - +0.314
   * - ``eco_flag_n``
     - the flag to ``spare_c011_flop/D``
     - +8.319
     - the same
     - +0.314
   * - ``spare_c011_flop_q``
     - the event to ``hrdata[5]``
     - +6.944
     - the event to its chain neighbour ``event2[29]``
     - +0.235
   * - ``_00777_``
     - ``write_pending`` to ``hrdata[5]``
     - +6.027
     - ``write_index[2]`` to the flop
     - +0.402
   * - the flag
     - the flag to ``hrdata[3]`` (``STATUS[3]``)
     - +7.565
     - the flag to its chain neighbour
     - +0.242

No hold or slew fix was needed, so no further spare is used.

Masks
-----

.. code-block:: text

   gds      name                    old shapes  new shapes  XOR polygons   texts  XOR area um2  allowed
   10/0     Metal2.drawing             3491007     3491060            40       0        23.803  yes
   19/0     Via1.drawing               2219406     2219412            23       0         0.676  yes
   29/0     Via2.drawing               1309203     1309220            43       0         1.442  yes
   30/0     Metal3.drawing             1464916     1464990            32       0        68.505  yes
   49/0     Via3.drawing                654109      654134            27       0         0.975  yes
   50/0     Metal4.drawing              221888      221929            14       0        37.891  yes

Six masks are cut again. Metal1 does not change, since the router reached every pin
from Metal2 and the cut takes only vias at the pins. ``masks.rpt`` in the release
2.1 hand-off holds the list.

Release 2.1 against release 2.0
-------------------------------

ns; top-33 and eco-09, both from the same checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (top-33)
     - Release 2.1 (eco-09)
   * - ``func`` setup, slow (``fab_clk``)
     - +0.838, ``ahb_hwdata[1]`` to ``hrdata[1]``
     - +0.766, ``ahb_haddr[3]`` to ``hrdata[27]``
   * - output setup (``smp_data``)
     - +0.594
     - +0.594
   * - ``shift`` setup and recovery
     - +1.019 and +0.703
     - +1.019 and +0.703
   * - hold, fast
     - +0.083
     - +0.083
   * - flat ``fab_clk`` setup and hold
     - +0.85 and +0.09
     - +0.78 and +0.09
   * - flat ``smp_clk`` setup and hold
     - +0.28 and +0.08
     - +0.28 and +0.08
   * - sample-clock skew, slow and fast (own check)
     - 0.648 and 0.277 ns
     - 0.648 and 0.277 ns
   * - cells, cell area
     - 22,014, 398,936 um2
     - 22,014, 398,936 um2
   * - wire length, vias
     - 1,555,058 um, 169,044
     - 1,555,619 um, 169,092
   * - registers, from the synthesized RTL
     - 3,584
     - 3,585
   * - power, workload (estimate)
     - 102.79 mW
     - 102.79 mW
   * - current density, worst (own check)
     - 43% of the limit
     - 43% of the limit
   * - coverage, lines and branches
     - 99.80% and 99.89%
     - 99.80% and 99.89%
   * - mutants, all and control
     - 27 of 30 and 19 of 20
     - 27 of 30 and 19 of 20
   * - spare clusters complete
     - 39 of 39
     - 38 of 39

The ``haddr[3]`` path to ``hrdata[27]`` keeps its cells and wire, and had +0.84 in
release 2.0. Its ``a221oi_1`` ``_14410_`` drives a net (``_01388_``) with a 0.6 ns
slew, whose extracted capacitance rises from 20.5 to 23.1 fF beside the new wire,
so that stage takes 40 ps more and the next 20 ps more. The
release 2.0 skew figure of 0.450 ns in record 024 is the measure's midway figure;
its worst, 0.648 ns at the slow corner, is the one given here.

Open
----

- The mutant draw of ``dds_top_eco`` holds no mutant of the event logic. The 13
  hand faults of ``make test-eco-mutants`` (CI) are each caught by
  ``ring_low_event``.
- Some reads in the bench's walks are left unchecked where the bench cannot see the
  flag, about 15 reads and 85 ``ahb_irq`` cycles a run; ``fab_rst_n`` in mid-traffic
  has no pops in flight.
- The spare-cell check does not compare the patch's move, cut and route lines with
  the database; ``make eco-wires`` and ``eco_metal.py check`` do.
- The mask comparison is of merged geometry: a change that leaves the merged area of
  a layer the same is not seen.
- Near the slave, the nearest unused spare of the used types is now up to 243 um
  away, against about 140 um elsewhere.
