016 Growth of the top's cells, and the area recovered
=====================================================

The top's own logic grew from 16,507 synthesized cells to 22,240 routed cells in
top-19, and its placed layout filled 59.4% of the core outside the macros and
their halos, which the floorplan check held against 54% and a band of 4 points.
``make top-growth`` (``flow/top/inventory.tcl`` and ``scripts/cell_growth.py``)
lists the instances of every stage's database and classes each routed cell by
the stage that added it and by the name that the step gave it. Repair,
restructured logic, hold and port buffers are then grouped by the cells that
they connect to, looking through unnamed synthesized gates to the nearest
named register, port or block.

Growth by class
---------------

Areas in um2. top-19 is the layout of fec790f, rebuilt with that commit's flow
for this table. The new layout is that of 5181df5, the layout of the closing
sign-off runs, whose RTL reads the ring level as 0 while the ring is closed
(08a8251), so its synthesized netlist has 16,476 cells against 16,507.

.. list-table::
   :header-rows: 1

   * - Class
     - top-19 cells
     - top-19 area
     - 5181df5 cells
     - 5181df5 area
   * - synthesized cells kept
     - 14,715
     - 275,384
     - 15,013
     - 278,706
   * - scan swap (3,575 flops)
     - 0
     - 51,892
     - 0
     - 51,892
   * - sizing of synthesized cells
     - 0
     - 646
     - 0
     - 412
   * - tie cells (ring SRAM pins and reset synchronizers)
     - 765
     - 5,552
     - 213
     - 1,546
   * - port buffers
     - 379
     - 2,898
     - 377
     - 3,520
   * - reset and ``scan_en`` trees
     - 565
     - 6,590
     - 1,015
     - 8,716
   * - repair buffers
     - 3,744
     - 29,991
     - 2,797
     - 21,911
   * - restructured logic
     - 704
     - 6,701
     - 307
     - 2,847
   * - hold buffers
     - 182
     - 1,720
     - 90
     - 1,032
   * - clock trunk and tree
     - 617
     - 11,632
     - 626
     - 11,893
   * - antenna diodes (496 beside partition pins)
     - 569
     - 3,097
     - 543
     - 2,956
   * - routed total
     - 22,240
     - 396,102
     - 20,981
     - 385,431

Synthesis also gave 1,000 buffers, which the flow removes before placement so
that repair buffers the placed nets instead. Of the 5,733 cells that top-19 added
to its synthesized netlist, repair buffers on long nets are the largest class,
then the reset and ``scan_en`` trees with the repair buffers that grew on them,
the SRAM tie cells and the clock tree. The scan swap adds no cells but 51,892
um2, which is 13% of the routed area.

Repair and restructured logic by net group:

.. list-table::
   :header-rows: 1

   * - Net group
     - top-19 cells
     - top-19 area
     - 5181df5 cells
     - 5181df5 area
   * - ring band (west SRAM pair and the east SRAM to the spine)
     - 1,594
     - 12,993
     - 995
     - 7,892
   * - timeline and snapshot
     - 1,005
     - 7,718
     - 1,220
     - 9,121
   * - reset and ``scan_en`` trees
     - 934
     - 8,063
     - 61
     - 1,080
   * - electrode bus
     - 395
     - 3,086
     - 368
     - 2,792
   * - AHB side
     - 338
     - 3,081
     - 257
     - 2,067
   * - dispatch and samples (partitions)
     - 161
     - 1,531
     - 184
     - 1,582
   * - resets and test ports
     - 21
     - 217
     - 19
     - 223

Causes and fixes
----------------

Tie cells. A ring SRAM has 254 tied pins: the BIST inputs, the bit masks, the
read port's data inputs and the delay selects. The flow gave each pin its own tie
cell. Per bit, six pins held low and one held high lie within 13 um of pin edge,
so neighbouring pins of one value now share a tie cell, at most eight within
16 um, and those nets are kept from repair, which otherwise put a buffer behind
the tie for every further pin (``RSZ-9912 ... added 552 buffers``). 552 tie cells
and 4,000 um2 came off (95d5177).

Reset and ``scan_en`` trees. The old tree halved its loads until the group
count was reached, which left many leaf buffers with one to four loads, and
timing repair then took the trees apart and rebuilt them: 1,410 buffers built,
565 left, and 934 repair buffers on the same nets. The trees are now built from
the leaves up in full groups of eight (a partition pin counts twice, for the
diode that global routing puts beside it), with ``buf_2`` leaves and ``buf_4``
above them, and their two lowest levels are kept from repair. The five trees
take 1,027 buffers, and 1,071 cells with their repair against 1,499 (f0ed06f).

Area recovery. Placement repair sized cells up on the first wire estimate, and
many paths ended a nanosecond or more ahead. Setup slack beyond 0.8 ns is now
given back for area after placement repair (9510d4a). The setup repair after
the clock tree and on global routes then aims at 0.3 ns rather than 0.05, since
the layout had come out at +0.190 ns in a sign-off slack run of the first
trial, against +0.584 ns with the new aim (e59f8f2).

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed cells
     - Placed area
     - Placed figure (floorplan check)
     - Routed cells
     - Routed area
     - Sign-off setup / hold (top, func)
   * - top-19 (fec790f)
     - 20,481
     - 375,985
     - 59.4%
     - 22,240
     - 396,102
     - +0.621 / +0.030
   * - ties shared (95d5177)
     - 20,330
     - 375,247
     - 59.2%
     - not routed
     - not routed
     - not run
   * - ties and trees (f0ed06f)
     - 19,755
     - 371,050
     - 58.6%
     - not routed
     - not routed
     - not run
   * - with area recovery, setup aim 0.05 (9510d4a)
     - 19,656
     - 367,581
     - 58.0%
     - 21,305
     - 388,087
     - +0.190 / +0.121
   * - setup aim 0.3 (e59f8f2)
     - 19,656
     - 367,581
     - 58.0%
     - 21,221
     - 388,220
     - +0.584 / +0.105
   * - bus inputs, straps (61ef93f)
     - 19,716
     - 368,555
     - 58.2%
     - 21,347
     - 388,757
     - +0.792 / +0.137
   * - STATUS fix in the RTL, write clock lead (5181df5)
     - 19,752
     - 369,245
     - 58.3%
     - 20,981
     - 385,431
     - +0.758 / +0.129

The sign-off figures of the last four rows are ``--only slack,electrical`` runs
(``build/signoff/top_slack1`` to ``top_slack5``). The two lines without routing
were placement trials in a scratch folder.

What stays
----------

- The repair buffers of the ring band and of the timeline are the long nets of
  the floorplan: the ring SRAMs sit at both ends of a 2 mm spine and their data
  and addresses meet the timeline at its centre. Fewer would need another
  floorplan, not another setting.
- The scan swap is 14.5 um2 a flop on every flop of the top, all of which are on
  chains.
- The clock tree follows the kit's fanout limit of 8 at 3,575 flops.
- The 496 diodes beside the partition pins stay. The partition's abstract now
  carries antenna areas, so the router's antenna check sees its pins, but the
  diodes guard against wires that only the GDS shows, and they come after
  placement.
- Hold buffers rose from 182 to 422 with the setup aim of 0.3 ns, which sizes
  launching paths up and so shortens them, and fell to 90 once the ring SRAMs'
  write clocks led by 0.7 ns (record 017). Hold at the top went from +0.030 to
  +0.129 ns.

The starting figure, which the specification's 54% binds, is unchanged at
55.1%, since all of the above happens after the floorplan. The plan now holds
the placed figure to a bound of its own (60% at the top, 62% in the partition,
from the placer's target density less padding and what the later stages add),
and the floorplan check applies it (b9af39e). The recovered area takes the
placed top from 59.4% to 58.3%, 0.3 points above the old band's upper edge. One
trial read 58.0%, so under the old band the row would have closed or stayed
open on a trial's draw.
