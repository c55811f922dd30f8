008 Fabric port registers of the top and the fab_rst_n recovery paths
=====================================================================

The fabric clock enters at the north pin and climbs about 770 um down the north
channel to a tap at the top of the spine. From there the tree serves the AHB
slave, the write side of the ring and the two electrode-bus stages, whose
registers sit behind two clock gates. Sign-off holds every port register of a
clock within 0.5 ns of that clock's mean arrival when macros are present.

Failure
-------

A clocks check at 19:58 on the routed top of that time failed on ``fab_clk``
with a spread of 0.559 ns, 184 of 614 port registers outside the limit, worst
``u_ebus_west.skid_data[74]`` at 1.921 ns against a mean of 1.362 ns. The layout
group run of top-05 repeated it:

.. code-block:: text

   OPEN  clocks       15 of 16 items passed, 89 s
           fail port_skew/func/slow_1p08V_125C/fab_clk: 0.54646 ns (at most 0.5),
           u_ebus_west.skid_data[51]$_DFFE_PN0P_/CLK at 2.03, mean 1.483;
           168 of 615 port registers over

Diagnosis
---------

The electrode-bus clock gates took their clock from a leaf of the fabric tree.
Behind that leaf and the gate, the gated registers came about 0.55 ns after the
mean.

The first fix (top-06, not committed) fed both gates from their own branch at
the tap and lengthened the free tree to match the gated one. That brought the
port registers together but raised the fabric mean to 1.81 ns. The path from
``fab_rst_n`` into the sample domain's flush synchronizer is bounded to 10 ns
from the pin, with the 5 ns input delay counted from the fabric mean, so the
fabric latency adds directly to that path. Its recovery slack
fell to -0.73 ns, and the flow's final timing read -0.733 ns.

Fix
---

Commit 37b5767 kept the gate branch and undid the lengthening:

- both electrode-bus clock gates take their clock straight from the tap, through
  a buf_16 and a buf_8 beside each gate
- the free fabric tree is built by CTS from the tap without added delay
- one buf_16 drives the whole climb from the north pin to the tap
- the resets and ``scan_en`` get balanced buffer trees of their own at
  placement

Commit bc36455 later kept the logic that derives a reset at the root of its
source's buffer tree, so that the derived reset starts without the tree's
levels.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - top-05 (96e644a)
     - top-06 (not committed)
     - top-07 (37b5767)
     - top-09 (bc36455)
   * - fab_clk port register spread (sign-off)
     - 0.546 ns, fail
     - not run
     - pass
     - pass
   * - largest port register spread, any clock (sign-off)
     - not recorded
     - not run
     - 0.162 ns
     - 0.211 ns
   * - fabric mean arrival
     - 1.483 ns (sign-off)
     - 1.81 ns (flow)
     - 1.493 ns (flow)
     - 1.201 ns (sign-off, top-12)
   * - gated east / west against free registers (flow)
     - not recorded
     - not recorded
     - +0.36 / +0.22 ns
     - not recorded
   * - fab_rst_n recovery slack
     - not recorded
     - -0.73 ns (flow)
     - +0.31 ns (flow)
     - +0.142 ns (sign-off, shift)
   * - sign-off setup WNS, any path (est.)
     - +0.220 ns
     - not run
     - +0.388 ns
     - +0.142 ns

The whole sign-off run of the same layout (top-12) reads the fabric port
registers as:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/fab_clk 0.21061 ns (at most 0.5),
   u_ebus_west.out_data[44]$_DFFE_PN0P_/CLK at 1.412, mean 1.201; 0 of 615 port registers over

In top-09 the tightest setup path of the whole top is still the ``fab_rst_n``
recovery path in shift mode at the slow corner:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 40 s
   PASS  clocks       16 of 16 items passed, 91 s
   figures: period_ns=7.407 setup_slack_ns=0.14171 hold_slack_ns=0.096046

Not checked
-----------

- The recovery path is timed from the fabric mean with the partitions as their
  timing views. The project's flat timing check of the 21:03 top gives +0.082 ns
  on the asynchronous group in shift mode at the slow corner.
- Any later change that adds fabric latency takes it straight off this path.
