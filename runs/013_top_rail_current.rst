013 Top rail current beside the clock buffers
==============================================

``make own-current-density`` judged the drop analysis of the top's whole
sign-off run (top-13) and found one ``VSS`` Metal1 segment over the kit's DC
limit:

.. code-block:: text

   VSS   Metal1        108045      0.16       0.1672        1.045        1      1  at (652.6550, 922.3200)
   VDD   Metal1        110368      0.16       0.1482        0.926        1      0  at (718.5700, 926.1000)

Cause
-----

The top's rails reach the grid only at the Metal4 bars under the TopMetal1
pairs, so each net has a tap every 80.64 um along a rail. The ``VSS`` rail at
y = 922.32 um is shared by two rows in which the tree builder had put the leaf
buffers of the top's sample-clock tree next to the centre of the H: eight
``sg13g2_buf_16`` at about 20 uW each, one ``sg13g2_buf_8`` and one
``sg13g2_buf_4``, all between x = 652 and 713 um. Their current runs along the
rail to the taps at x = 651.84 and 732.48 um, and the segment beside the first
tap carries 0.167 mA. The check judges it at the narrowest Metal1 supply shape of
the net (0.16 um), so the rail reads 1.04 times the limit. The via stack at that
tap carries 0.09 mA, 23% of its limit.

Fix
---

A second pair of Metal4 bars now stands halfway between the TopMetal1 pairs
(40.32 um pitch in place of 80.64), tied to every rail it crosses like the first
(5027459). The new bars meet TopMetal1 over the existing Metal5 straps, so Via4
still lands only on those straps, halfway between two reserved tracks, and
TopVia1 only where a strap crosses TopMetal1. Metal5, TopMetal1 and TopMetal2
are unchanged, so the reserved tracks and the TopMetal2 spacing keep as they
were. The bars stop short of the partitions' pin spans like the others. The
grid's rows stay the same, and each rail now drains at most about 20 um to a tap.

Because the grid is built before placement, the top was rerun from the power
stage (top-15). A control run from the same stage with the old grid reproduced
top-14 exactly (same placed database, +0.056 ns), so the flow repeats and the
new placement comes from the grid.

Drop analysis
-------------

No whole sign-off run has read the new grid, so it was judged with the flow's
own drop analysis (``make top-drop``). It reads the routed DEF, gives each
instance the power of the last whole run's power table (by name where the
master is the same, else the mean of its master), feeds the grid over its
TopMetal2 pins and writes the currents where the check reads a run. On the
layout of top-13 it gives the whole run's rail currents exactly (VSS 0.1672 mA
at (652.655, 922.320), VDD 0.1482 mA at (718.570, 926.100)). With the timing
views loaded as well, the same layout read about 1.4 times those currents, so
the analysis reads no view. The partitions draw no power in it, which touches
only TopMetal1 and TopMetal2, both under 3% of their limits in the whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-13 (whole run)
     - top-14, old grid (flow analysis)
     - top-15, new grid (flow analysis)
   * - worst Metal1, ``VSS``
     - 1.045 of the limit, 0.167 mA
     - 1.072, 0.172 mA
     - 0.64, 0.102 mA
   * - worst Metal1, ``VDD``
     - 0.93
     - 0.93
     - 0.72, 0.115 mA at (645.325, 1039.500)
   * - worst Via1 to Via3, per cut
     - 0.24
     - 0.25
     - 0.19
   * - worst Via4
     - 0.42
     - 0.44
     - 0.23
   * - worst static drop
     - 3.32 mV (0.28%)
     - 3.30 mV
     - 2.38 mV
   * - verdict of ``own-current-density``
     - FAIL
     - FAIL
     - PASS

In top-15, 19,113 instances took their power by name, 3,016 by the mean of their
master (the tree and repair cells that the run named afresh) and two by area.
The worst rail again lies beside clock leaf buffers near the centre of the spine,
now with a tap at most about 20 um away.

Other checks on top-15
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - top-13
     - top-15
   * - flow setup WNS, slow; hold WNS, fast (est.)
     - +0.082, +0.104 ns
     - +0.607, +0.120 ns
   * - router DRC, antennas
     - 0, 0
     - 0, 0
   * - global route, edges over the reduced capacity (none over the real one)
     - 419
     - 278
   * - cells, cell area, rows
     - 22,344, 395,579 um2, 66.8%
     - 22,124, 392,330 um2, 66.3%
   * - sample-clock skew, slow (limit 0.7 ns)
     - not rerun
     - 0.504 ns
   * - compliance report
     - FAIL under the rule of record 012
     - PASS
   * - TopMetal2 spacing
     - PASS
     - PASS, 96 polygons, none wider than 5 um
   * - supply nets in one piece (drop analysis)
     - yes
     - yes

Top-16 ran the same flow on the RTL of 2d1399c, with the reset crossings, and on
the partition rebuilt at 01:04. There the drop analysis reads 48% on ``VDD`` and
33% on ``VSS``, though most instances there take the mean of their master
(8,598 by name, 13,479 by master), since synthesis named the new netlist's cells
afresh. Its compliance report, TopMetal2 spacing and sample-clock skew (0.358 ns
at the slow corner) pass as well.

The better setup slack is a placement outcome, since the grid is not meant to
change timing, and the sign-off's timer may read it otherwise. Top-15 was built
on the netlist synthesized for top-13, before the reset-crossing RTL of
b4302d5. Sign-off has not read it, so its slack, grid, drop, DRC and LVS checks
on the new grid are not run. ``own_current_density`` stays listed until a whole
run reads the new grid.
