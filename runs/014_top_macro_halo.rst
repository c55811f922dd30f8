014 Macro halo of the floorplan check
======================================

The floorplan check held every macro of both levels to a 5 um halo, and at the
top it found rows and cells 0.68 um inside it at all seven macros:

.. code-block:: text

   FAIL u_chan0: a row enters its 5.0 um halo at 1034.4 1189.48 1035.08 1190.7
   FAIL u_ring.u_sram0.u_macro: cell u_ring.fetch_data\[30\]$_DFF_PP0_ sits in its 5.0 um halo

Finding
-------

The 5 um came from the first draft of the plan, which gave every macro a 5 um
halo on each side that faces rows. When the floorplans were built, the plan took
the halos that the flows cut: 4 um at the top and 10 um in the partition. The top's
spine is derived with 4 um (the band is 130.97 um wide inside its halos, the
rows cover 591,763 um2), and the flow cuts rows 4 um from every block, which
rounds to 4.32 um on the site grid. The check's target alone kept the old
figure.

The halos serve the SRAMs' pin escape. Every pin of a ring SRAM is on Metal2 at
its pin edge and leaves straight into the rows in front, and the routed top has
no router violation and passes sign-off's routing and DRC checks (top-13), so
4 um serves. The plan's figures stand, and the check now holds each level to
its plan's halo (251740a).

.. list-table::
   :header-rows: 1

   * - Placed layout
     - Halo findings at 5 um
     - Halo findings at the plan's halo
     - Utilization over the core outside macros and halos
   * - partition, placement before the envelope rebuild of 00:54
     - 0
     - 0 at 10 um
     - 54.1%
   * - partition, placement of 00:54
     - not run
     - 0 at 10 um
     - 53.9%
   * - top-13
     - 14 (7 macros)
     - 0 at 4 um
     - 63.6% at 5 um, 62.8% at 4 um
   * - top-15
     - not run
     - 0 at 4 um
     - 62.7%

The check's bad layout still fails on the planted halo fault, now reported at
10.0 um, and its expected findings were updated. The placed top's utilization
stays above the 4-point band around 54%, which the plan explains by the port
buffers, reset and ``scan_en`` trees and timing repair that placement adds, so
``check_floorplan_top`` stays listed for it alone.
