002 Congestion in the top's channels between partitions
=======================================================

The four partitions sit two by two about the spine, with channels of 39.84 um
between the west and east pairs. These channels carry the ports of the north
and south edges down to the spine and the partitions' supply. The early
placements of the top (run top-01, before commit 383bdb1) spread logic into
them.

A trial global route on that placement found 846 congested gcells, and 2,612
with the ring band region as it then stood.

Diagnosis
---------

- Nothing kept logic out of the channels, so placed cells took tracks that the
  edge ports and the partition pins need.
- Every unused SRAM pin of a port was tied to one shared cell, so repair built
  buffer trees that carried the constant along the SRAM edge.
- The partition abstract still had pins on its east edge. A trial with those
  pins moved to the south edge in the abstract routed with no congestion even
  without blockages.

Fix
---

Commit 383bdb1 changed three things in the floorplan and the first placement
stage:

- a soft placement blockage over each channel, from the south edge to the spine
  and from the spine to the north edge, which keeps logic out and still lets
  repair put buffers on the long runs
- one tie cell for each tied SRAM pin, placed at its pin
- a ring band region that holds only the west SRAMs' pin registers and tie
  cells.

The partition later moved every signal pin to its south edge (6fe06d6), as the
trial abstract had done.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-01 (before 383bdb1)
     - top-02 (630bad2)
   * - congested gcells, trial global route, Metal2 to Metal5
     - 846 (2,612 with the band region of then)
     - 0
   * - tightest area
     - not recorded
     - 119% at the west electrode-bus stage
   * - placed utilization of the rows
     - not recorded
     - 58.4%

Not checked
-----------

- The trial global route is a step run by hand after placement, not a flow stage.
  The routed top (record 006) gave the figure that counts.
- Tie cells that repair added later still fell outside the band until commit
  aea8a77 moved them in (record 006).
