024 Release 2.0: spare cells, revision bits and a new base layer
================================================================

Release 2.0 rebuilds both levels with release 1.1's ``RING_LOW`` in the RTL,
``ID`` at 0x0DD5_0200 with its minor revision from eight tie pairs, spare-cell
clusters at both levels and the partition's flow abstract cut as the hand-off
abstract is. *Trestle-DDS plan* derives the clusters ("Spare cells and revision
bits"), and rows DR-35 to DR-41 of the design review give the cases that shaped
them.

Once the flow, the checks and the testbench were in, ``make signoff RECORD=1``
ran on a clean clone of 83593f5 with an empty ``build`` folder and the lock folder
beside it, from 16:26 to 16:47 (1,278 s). It built both levels from RTL to GDS, ran
one whole sign-off a level in turn (ch-22, top-31), then every project check with
its failing case. The same checkout then built the hand-off views (``make
handoff``, with the abstract comparison), read the top's views back into a chip,
ran ``make test-handoff`` and the release runs (ch-23, top-32). Both layouts equal
the working checkout's (DEF md5 ``639a7b24`` and ``1780a88e``).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dds_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dds_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks then passed, 12 steps of 12:

.. code-block:: text

   own-checks        CHECK PASS own_flat_timing, own_skew, own_utilization, own_compliance,
                     own_tm2, own_current_density, own_clock_slew, own_flow_abstract
   own-tests         pass
   gate-checks       CHECK PASS scan shift and xcheck at both levels, and their bad cases (4 and 3)
   check-spares      CHECK PASS spares dds_channel, CHECK PASS spares dds_top
   test-check-spares pass (11 planted faults in the partition, 16 at the top)
   equiv-routed-channel, equiv-routed-top, test-equiv-routed    pass
   formal-timeline, test-formal-timeline, check-floorplan-top-listed, test-check-floorplan    pass

The release runs then passed with the lock and the record compared:

.. code-block:: text

   SIGNOFF PASS dds_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dds_top: 31 passed; not applicable: frozen, rebuilt, faults

``runs/signoff_excerpts.rst`` gives their lines. The hand-off passed its checks,
and both abstracts equal release 1.0's:

.. code-block:: text

   PASS abstract comparison dds_channel: outline, 126 pins and 575 obstruction shapes on 6 layers as listed; 0 differences excused; antenna data differs on 118 pins
   PASS abstract comparison dds_top: outline, 384 pins and 1282 obstruction shapes on 7 layers as listed; 0 differences excused; antenna data differs on 381 pins
   PASS read-back: every timed port of the block is timed through its views, none more than 0.05 ns better but the excused
   PASS read-back: every timed port of the block is timed through the written-back constraints, none more than 0.02 ns off

Spare cells
-----------

From the spare-cell check on the routed layouts (``make check-spares``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dds_channel``
     - ``dds_top``
   * - clusters (13 cells each)
     - 26
     - 39
   * - spare cells by master
     - 26 each of ``inv_1``, ``buf_1``, ``nand2_1``, ``nor2_1``, ``a21oi_1``,
       ``o21ai_1``, ``a22oi_1``, ``xnor2_1``, ``mux2_1``, ``sdfrbpq_1`` and
       ``tiehi``, 52 ``tielo``
     - 39 each, 78 ``tielo``
   * - spare area, and its share of the routed cell area
     - 4,528.7 um2, 1.61% of 280,869 um2
     - 6,793.1 um2, 1.70% of 398,936 um2
   * - worst distance of a logic cell to a cluster's centre
     - 137.4 um (a tie cell beside the upper FIFO SRAM)
     - 135.1 um (``input773``, in the north channel)
   * - most loads on one tie
     - 8
     - 8
   * - revision pairs
     - none
     - 8, each abutted and fixed, every bit on its tie-low cell

Every spare flop is on a leaf of its clock's tree, on its domain's reset tree and
on the ``scan_en`` tree, and the check lists each one's drivers. At the top, 26
spare flops are on the sample clock (10 in chain 8, 16 in chain 9) and 13 on the
fabric clock (7 in chain 10, 6 in chain 11). Of the checkerboard's 128 trial
offsets, one gave 26 clusters in the partition and the others 27 to 33, and one
gave 39 at the top and the others 40 to 46. The spares take 1.07 points of the
top's placed utilization.

.. image:: dds_channel_spares.png
   :width: 600

.. image:: dds_top_spares.png
   :width: 600

Releases 1.0, 1.1 and 2.0
-------------------------

Sign-off figures, and the project's own checks on each layout. Slack in ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (ch-14, top-24)
     - Release 1.1 (eco-04)
     - Release 2.0 (ch-22, top-31)
   * - partition ``func`` setup, slow, and hold, fast
     - +0.227 and +0.085
     - as release 1.0
     - +0.360 and +0.090
   * - top ``func`` setup, slow
     - +0.758 (ring read data into the phase multiplier)
     - +0.114 (``ahb_haddr[6]`` into ``u_ahb.hrdata[12]``)
     - +0.838 (``ahb_hwdata[1]`` into ``u_ahb.hrdata[1]``)
   * - ``fab_clk`` setup at the top, slow
     - +0.758 or more
     - +0.114
     - +0.838
   * - top output setup, slow (``smp_data``)
     - +0.823
     - +0.809
     - +0.594
   * - top ``shift`` setup and recovery, slow
     - +1.382 and +0.605
     - +1.349 and +0.562
     - +1.019 and +0.703
   * - top hold, fast
     - +0.129
     - +0.129
     - +0.083 (``u_ahb.event0[29]`` into the ring SRAM's write data)
   * - flat timing, ``fab_clk`` setup and hold
     - +0.734 and +0.124
     - +0.082 and +0.123
     - +0.852 and +0.086
   * - flat timing, ``smp_clk`` setup and hold
     - +0.138 and +0.109
     - +0.138 and +0.109
     - +0.281 and +0.081
   * - sample-clock skew, all sample registers and the partitions' (own check)
     - 0.353 and 0.313 ns
     - 0.359 ns and as release 1.0
     - 0.450 and 0.300 ns
   * - partition cells and cell area (routed, no fill)
     - 17,115 and 274,392 um2
     - as release 1.0
     - 17,570 and 280,869 um2
   * - top cells and cell area (routed, no fill)
     - 20,981 and 385,431 um2
     - 21,085 and 387,122 um2
     - 22,014 and 398,936 um2
   * - utilization at the start, partition and top
     - 51.3% and 55.1%
     - as release 1.0
     - 51.3% and 55.4%
   * - utilization placed, partition and top (bounds 62% and 60%)
     - 53.9% and 58.3%
     - as release 1.0
     - 55.0% and 59.4%
   * - static IR drop, partition and top (top an estimate)
     - 0.054% and 0.173%
     - as release 1.0 and 0.173%
     - 0.056% and 0.159%
   * - current density, worst (own check)
     - 26% and 49% of the limit
     - 50% at the top
     - 24% and 43% of the limit
   * - power, workload, typical (top an estimate)
     - 17.9 mW a partition, 102.3 mW in all
     - 102.4 mW in all
     - 18.7 mW a partition, 102.8 mW in all
   * - wire length, partition and top
     - 859,033 and 1,530,138 um
     - 1,552,133 um at the top
     - 853,530 and 1,555,058 um
   * - compliance at the top (own check)
     - 134 trunks, 0 below Metal4; 0 crowded padding; 0 Metal5 shapes on
       reserved tracks
     - the same, 134 trunks
     - 144 trunks, 0 below Metal4; 7,460 padded cells, 0 crowded; 75,877 Metal5
       shapes, 0 on reserved tracks
   * - coverage, lines and branches (top's runs)
     - 99.80% and 99.89%
     - 99.80% and 99.89%
     - 99.80% and 99.89%
   * - mutants, all and control, top and partition draws
     - 27/30 and 19/20; 29/30 and 16/20
     - 27/30 and 19/20
     - 27/30 and 19/20; 29/30 and 16/20
   * - spare cells
     - none
     - none
     - 26 and 39 clusters, 1.61% and 1.70% of the cell area

The partition's worst setup path is now ``u_update_fifo.buffer_read[0]`` into
``buffer_count[1]`` at +0.360 ns, against +0.227 ns on the prefetch read index in
release 1.0; we have not traced why the placement around the fixed clusters came
out faster. Its worst recovery path ends at a spare flop (``spare_c002_flop``,
+0.563 ns), which is reset from the same tree as its neighbours.

The fabric clock
----------------

Release 1.1's ECO left the fabric clock +0.114 ns. In release 2.0 the read mux is
synthesized and placed with the rest, and the fabric clock comes to +0.838 ns at
the top and +0.852 ns flat, above release 1.0's +0.758 and +0.734. Its worst path
still runs from the AHB-Lite inputs, which arrive half a period into the cycle
(5.0 ns of input budget), through the read mux, which now also carries
``RING_LOW`` and the read of a threshold that a write in its data phase brings.
The first top sign-off (top-28) read +0.510 ns there, through seven cells of the
smallest size. The flow now repairs the fabric clock at global route against 0.6
ns more setup uncertainty than the constraints give, which took top-29 to +0.601
ns, and release 1.0's pin places (below) took it to +0.838 ns.

Pins
----

The first release checkout (ch-21, top-30, 15:52 to 16:13, on 9af7533) passed
sign-off, but its hand-off abstract failed the comparison with release 1.0's: the
pin placer, given release 2.0's netlist, had put 306 of the top's pins elsewhere
along the channel mouths. The top's floorplan now places every signal pin where
release 1.0's abstract has it, from the generated list that the comparison reads,
and fails unless it finds all 382. The partition's netlist is release 1.0's, so
its pins came out in place. With the pins back the top placed 376,495 um2 (59.4%)
against 379,875 um2 (60.0%) before, and its sample-clock tree went back from 603
leaf buffers to 360 (release 1.0: 354).

The area, the tree and hold
---------------------------

The top's routed cell area grew from 385,431 to 398,936 um2 (3.5%). By class
against release 1.0's routed top (cell counts of the two DEFs, ``make top-growth``
for the stages): scan flops +3,045 um2 (the 39 spare flops and the nine of
``RING_LOW``), logic gates +4,121 um2 (the spare gates and the new read logic), tie
cells +965 um2 (the spares' and the revision pairs), buffers +4,324 um2,
inverters +824 um2, antenna diodes +664 um2 (169 port diodes) and delay cells +160
um2. Among the buffers, hold repair took 1,945 um2 more (308 buffers against 42)
and the reset and ``scan_en`` trees 1,711 um2 more. A trial placement of release
2.0's netlist without the spares (with the pin placer's places, not routed)
placed 372,317 um2 against release 1.0's 369,245 um2.

The hold buffers sit mostly on the partitions' late-count and apply-now outputs
into ``u_snapshot`` and on the sample outputs into ``smp_data``. The top's
sample-clock registers are delayed by six buffers to 2.301 ns at the slow corner,
54 ps past their aim of 2.247 ns, so they clock 83 ps after the partitions'
registers as the partition's view gives them (release 1.0: 10 ps past the aim,
34 ps after). The partition's ``late_count`` outputs also read 15 ps earlier in
its fast view. Hold repair covers the difference; top hold is +0.083 ns against
+0.129, and the skew over every sample register grew from 0.353 to 0.450 ns,
within the 0.7 ns limit.

Read-back
---------

``fab_rst_n`` is now excused in the read-back as ``smp_rst_n`` was. Its worst path
in the block is the 10 ns bound into the sample domain (``u_smp_seen_sync.meta``,
+1.469 ns), which ignores clock latency inside the block, while its view folds
that latency into the arc and reads +1.742 ns, the port's fabric-domain recovery.
In release 1.0 the fabric-domain recovery was the worst path and both read +1.748.
Hold agrees within 1 ps. Every other port agrees within 0.05 ns.

Development runs
----------------

- ch-18 (14:43) failed on 12 checks for two causes. The spare ties' nets had
  their cells' names, and the netlist reader and the parasitics' name map, which
  hold nets and cells in one name space, read them as unextracted (78 nets) or
  stopped on a duplicate name. The nets now end in ``_out``. The partition's
  bench, which builds through the top, did not list ``rtl/lib/revision_bits.sv``,
  so the sign-off found no model for its tie cells. ch-19 then passed all but the
  record.
- top-28 (14:59) failed on antennas: ``ebus_in_data[86]`` and ``[91]`` at ratios
  of 1,311 and 1,303 against 200. The electrode-bus inputs enter on the west edge
  and cross the ring band on Metal5 to their buffers beside the west stage, and
  the router's repair could only bridge to another layer. Every input buffer over
  100 um from its port now gets a diode beside its input at global route.
- Top routes stopped three times on a clock trunk that kept a Metal3 jog beyond
  its pin's access. ``fab_clk_top_out`` climbed around another trunk's Metal4, and
  rerouting the nets whose wires pass the jog, with the stray, cleared it. A
  ``buf_4`` of the sample tree had its own output trunk 0.3 um from its input pin,
  in a row packed without a free site within 19 um. From the third round such a
  cell now moves to the nearest free place (padding kept) within two rows and 120
  sites, and its nets are routed again. The release layout needed neither.
- The first CI run on a clean clone after the release runs failed in its check of
  the placed partition: the spare cells, made after the power stage, had their
  supply pins open until the clock tree's stage connected them (676 faults). The
  partition's spares stage now connects them, and the routed partition and top
  come out the same to the byte (DEF md5 ``639a7b24`` and ``1780a88e``), so the
  recorded and release runs stand for the release commit. The top's spare cells
  are still connected at global route: connecting them at placement changed the
  top's layout, and no check reads the top's placed database.
- ch-20 and top-29 (15:30 to 15:47, ``make signoff RECORD=1`` in the working
  checkout) passed with every project check. ch-21 and top-30 rebuilt them in the
  first release checkout, whose abstract then failed as described under Pins.

Open
----

- Top hold is +0.083 ns, 0.046 ns under release 1.0's, for the reasons above.
- The sign-off's mutant draw holds no mutant of ``RING_LOW`` or the revision bits.
  Of 17 hand mutants of the new logic, the testbench catches all 12 of
  ``RING_LOW`` and 3 of 5 of the revision bits. The other two (the minor revision
  as a constant 0, and the bits in reverse order) read like the design while the
  bits are 0x00, and ``make test-bench-id``, which runs copies that read 0x01 and
  0xFE, fails both.
- The spare-cell check does not judge that a revision pair stands beside the
  ``ID`` read mux, that the tie nets still carry their repair guard, or that a
  spare flop sits on the nearest chain of its clock. It checks that each flop is
  on a chain of its own clock.
- The top's power and drop count each partition's power as a figure, so they are
  estimates.
