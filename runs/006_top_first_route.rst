006 First routes of the top, pin access and port buffers
========================================================

Run top-03 took the top from placement to GDS for the first time (aea8a77):
hand-built trunks for both clocks with an H to the partition clock pins, early
SRAM clock branches, diodes at the partition pins, global and detailed routing
with antenna rounds, fill, an ECO round on extracted timing and the merged GDS.
Run top-04 followed with port buffers (96e644a).

Pin access and tie cells
------------------------

Detailed routing first found no access to ``u_chan3/upd_word[17]`` and
``upd_word[19]``. The top's Metal4 power bars, on a pitch of 80.64 um, ended on
the partition's Metal4 pins. The power stage now stops each bar 10 um short of a
partition along its pin span, and detailed routing then ends with no violation.

Tie cells that repair added went outside the exclusive ring band and were
legalized about 500 um from their SRAM pins, with slews of 0.87 ns on those
pins. Against the reduced capacity this gave 1,064 gcell edges over by 2,896
tracks. Every cell with at most one input whose loads are all band cells or west
SRAM pins now joins the band, which also lifted the placed ``smp_clk`` slack from
+0.76 to +1.30 ns. Both fixes are in aea8a77.

Port buffers
------------

The sign-off slack and electrical run on top-03 passed slack and failed one
electrical item:

.. code-block:: text

   OPEN  electrical   18 of 19 items passed, 32 s
           fail port_buffers: 171 ports meet logic with no buffer or pad between:
           ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ahb_haddr[12], ahb_haddr[13] and 166 more
   figures: period_ns=7.407 setup_slack_ns=0.48744 hold_slack_ns=0.11774

Sign-off asks for a buffer between every switching port and its logic. Commit
96e644a buffers every switching port at placement. The same commit keeps less of
Metal3 in reserve at global route, which halved the tracks over the reduced
capacity at the east end of the ring band.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-03 (aea8a77)
     - top-04 (96e644a)
   * - ports without a buffer (sign-off electrical)
     - 171
     - 0
   * - sign-off setup WNS, slow (est.)
     - +0.487 ns
     - +0.546 ns
   * - sign-off hold WNS, fast (est.)
     - +0.118 ns
     - +0.128 ns
   * - flow setup / hold WNS after extraction
     - +0.456 / +0.102 ns
     - +0.513 / +0.118 ns
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

Global route
------------

The global route of every routed top ends with no overflow against the real
tracks, since it stops otherwise. Against the reduced capacity (Metal2 0.3,
Metal3 to Metal5 0.15) the routed tops showed 2 to 23 gcell edges at the first
route and 200 to 340 edges over by 300 to 620 tracks after repair and diodes.
These lie in one column at the east end of the ring band (x 648 to 705 um, y 900
to 1050 um), where every wire of the west SRAM pair and the 98-bit electrode bus
leave the band. The rebuild of top-11 ends with 419 edges over the reduced
capacity.

Not checked
-----------

- Electrical still failed on its pending row in top-04, which sign-off clears
  only once the row is removed.
- The fabric port registers were found too spread out at the next layout
  (record 008).
- DRC and LVS of the merged GDS were not run on these layouts.
