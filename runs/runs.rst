Trestle-DDS runs
================

The block is built at two levels. The channel partition ``dds_channel`` is
hardened once and placed four times in ``dds_top``. Every run below up to ch-11
and top-13 was made on 25 December 2026, the later ones up to top-35 and the
trials on 26 December, and ch-27 and every later run on 27 December. From ch-29 on, each layout is judged by a 150 MHz and a 135 MHz configuration, each a run of its own. Times are UTC. A flow run is named by the commit of the
flow and layout it built, and a sign-off run by the layout it read. A record
under this folder explains each run that decided something.

Slack is in ns at the slow corner (1.08 V, 125 C) for setup and at the fast
corner (1.32 V, -40 C) for hold unless the cell says otherwise. Sign-off figures
come from its report of that run, and flow figures from the flow's own reports.
Figures marked (est.) rest on an abstract model. The top is timed with each
partition as its Liberty view, not flat, and a trial synthesis estimates wires
from fan-out. The top's power and drop rest on a typical-corner activity run
and on the partition's measured power given as a figure, so they are estimates
too.

Overflow is the global router's count against the real tracks. Where the flow
held back part of each layer (Metal2 0.3 to 0.65, Metal3 to Metal5 0.15 to 0.5
of the tracks), the edges over that reduced capacity are given as well. DRC is
the router's count for a flow run and the sign-off DRC count for a sign-off run.
A cell reads "not run" where nothing measured the figure, and "not recorded"
where a run measured it but no report of it was kept.

Run table
---------

.. list-table::
   :header-rows: 1
   :widths: 7 9 10 8 16 9 7 9 12 7 14

   * - Run
     - Time
     - Commit
     - Level
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area or utilization
   * - ch-01
     - 19:13
     - c57365e
     - dds_channel
     - first synthesis and placement, ideal clocks
     - +0.782
     - 0
     - -0.445 at slow, -0.179 at fast (ideal clocks, no hold repair)
     - 0, trial route (27 edges over reduced capacity)
     - not run
     - 14,567 cells synthesized, 16,340 placed, 264,325 um2, 54.2% of rows
   * - ch-02
     - 19:20
     - da0ca3e
     - dds_channel
     - trial synthesis, ``TONES`` = 1
     - -0.778 (est.)
     - -10.600 (est.)
     - not run
     - not run
     - not run
     - 10,046 cells, 377,476 um2 with SRAMs
   * - ch-03
     - 19:20
     - da0ca3e
     - dds_channel
     - trial synthesis, ``TONES`` = 2
     - -0.754 (est.)
     - -28.415 (est.)
     - not run
     - not run
     - not run
     - 14,662 cells, 439,995 um2 with SRAMs
   * - ch-04
     - 19:20
     - da0ca3e
     - dds_channel
     - trial synthesis, ``TONES`` = 3
     - -0.933 (est.)
     - -45.986 (est.)
     - not run
     - not run
     - not run
     - 19,240 cells, 503,335 um2 with SRAMs
   * - ch-05
     - 19:24
     - 932006e
     - dds_channel
     - GDS, sign-off slack and electrical
     - -0.113 (flow +0.265)
     - -0.114
     - +0.097
     - not recorded
     - not recorded
     - not recorded
   * - ch-06
     - 19:28
     - 6fe06d6
     - dds_channel
     - GDS, sign-off slack and electrical
     - +0.123
     - 0
     - +0.086
     - not recorded
     - 0
     - see ch-07
   * - ch-07
     - 19:30 to 19:51
     - 6fe06d6
     - dds_channel
     - whole sign-off run A, SIGNOFF FAIL
     - +0.123
     - 0
     - +0.086
     - not run
     - 0
     - 17,370 cells, 275,802 um2, 67.0% of core with SRAMs
   * - ch-08
     - 19:56
     - f397489
     - dds_channel
     - GDS, sign-off slack and electrical
     - +0.176
     - 0
     - +0.075
     - 0 (49 edges over reduced capacity after antenna repair)
     - 0
     - see ch-09
   * - ch-09
     - 19:57 to 20:10
     - f397489
     - dds_channel
     - whole sign-off run B, SIGNOFF FAIL
     - +0.176
     - 0
     - +0.075
     - not run
     - 0
     - 17,226 cells, 275,725 um2, 67.0% of core with SRAMs
   * - ch-10
     - 21:29 to 21:43
     - f397489
     - dds_channel
     - whole sign-off run C, SIGNOFF FAIL (coverage row only)
     - +0.176
     - 0
     - +0.075
     - not run
     - 0
     - 17,226 cells, 275,725 um2, 67.0% of core with SRAMs
   * - ch-11
     - 22:46 to 22:56
     - f397489
     - dds_channel
     - whole sign-off run D with ``--record``, SIGNOFF PASS
     - +0.176
     - 0
     - +0.075
     - not run
     - 0
     - 17,226 cells, 275,725 um2, 67.0% of core with SRAMs
   * - top-01
     - before 19:19
     - before 383bdb1
     - dds_top
     - placement, trial global route
     - not recorded
     - not recorded
     - not recorded
     - 846 congested gcells (2,612 with the ring band region)
     - not run
     - not recorded
   * - top-02
     - 19:36
     - 630bad2
     - dds_top
     - first synthesis and placement, ideal clocks
     - +0.76 smp_clk, +1.20 fab_clk (est.)
     - 0 (est.)
     - -0.26 at fast (ideal clocks, no hold repair)
     - 0, trial route
     - not run
     - 15,514 standard cells synthesized, 18,841 placed, 345,732 um2, 58.4% of rows
   * - top-03
     - 19:51
     - aea8a77
     - dds_top
     - GDS, sign-off slack and electrical
     - +0.487 (est.)
     - 0 (est.)
     - +0.118 (est.)
     - 0 (2 to 23 edges over reduced capacity at first route)
     - 0
     - not recorded
   * - top-04
     - 19:57
     - 96e644a
     - dds_top
     - GDS, sign-off slack and electrical
     - +0.546 (est.)
     - 0 (est.)
     - +0.128 (est.)
     - 0
     - 0
     - not recorded
   * - top-05
     - 20:01 to 20:03
     - 96e644a, RTL and partition views moved
     - dds_top
     - GDS, sign-off slack, electrical and layout groups
     - +0.220 (est.)
     - 0 (est.)
     - +0.092 (est.)
     - 0
     - 0
     - 22,752 cells, 395,681 um2 (sign-off count)
   * - top-06
     - between 20:03 and 20:15
     - not committed
     - dds_top
     - final, flow extraction only
     - -0.733 (est.)
     - not recorded
     - +0.097 (est.)
     - 0
     - 0
     - not recorded
   * - top-07
     - 20:15 to 20:17
     - 37b5767
     - dds_top
     - GDS, sign-off slack, electrical and clocks
     - +0.388 (est.)
     - 0 (est.)
     - +0.118 (est.)
     - 0
     - 0
     - not recorded
   * - top-08
     - 20:17 to 21:12
     - 37b5767
     - dds_top
     - whole sign-off run 1, stopped in DRC
     - slack passed, figure not recorded
     - not recorded
     - not recorded
     - not run
     - 1,024, all inside the kit's SRAM of the partition (deck not finished)
     - not recorded
   * - top-09
     - 21:03 to 21:14
     - bc36455
     - dds_top
     - GDS, sign-off slack, electrical and clocks
     - +0.142 (est.)
     - 0 (est.)
     - +0.096 (est.)
     - 0
     - 0
     - 22,344 cells, 395,579 um2, 66.8% of rows
   * - top-10
     - 21:29 to 21:40
     - bc36455
     - dds_top
     - sign-off equivalence, power and drop groups
     - not run
     - not run
     - not run
     - not run
     - not run
     - 102.3 mW with the partitions counted, drop 0.28% (est.)
   * - top-11
     - 21:41
     - e611e46
     - dds_top
     - GDS, flow extraction
     - +0.082 (est.)
     - 0 (est.)
     - +0.104 (est.)
     - 0 (419 edges over reduced capacity)
     - 0
     - 22,344 cells, 395,579 um2, 66.8% of rows
   * - top-12
     - 21:49 to 22:08
     - e611e46
     - dds_top
     - whole sign-off run 2, SIGNOFF FAIL (pending rows, partition verdict, record)
     - +0.142 (est.)
     - 0 (est.)
     - +0.096 (est.)
     - not run
     - 0
     - 22,344 cells, 395,579 um2, 66.8% of rows
   * - top-13
     - 22:56 to 23:14
     - e611e46
     - dds_top
     - whole sign-off run 3 with ``--record``, SIGNOFF PASS
     - +0.142 (est.)
     - 0 (est.)
     - +0.096 (est.)
     - not run
     - 0
     - 22,344 cells, 395,579 um2, 66.8% of rows
   * - top-14
     - 00:35
     - 6b45b09
     - dds_top
     - global route to the final stage, partition clock nets held as trunks,
       flow extraction
     - +0.056 (est.)
     - 0 (est.)
     - +0.092 (est.)
     - 0 (368 edges over reduced capacity)
     - 0
     - 22,415 cells, 399,520 um2, 67.5% of rows
   * - top-15
     - 00:41 to 00:50
     - f8a907f
     - dds_top
     - from the power grid to GDS, Metal4 bars at 40.32 um, flow extraction and
       drop analysis
     - +0.607 (est.)
     - 0 (est.)
     - +0.120 (est.)
     - 0 (278 edges over reduced capacity)
     - 0
     - 22,124 cells, 392,330 um2, 66.3% of rows
   * - top-16
     - 01:13 to 01:17
     - 2d1399c
     - dds_top
     - synthesis to GDS on the RTL of 2d1399c and the partition views of 01:04,
       flow extraction and drop analysis
     - +0.304 (est.)
     - 0 (est.)
     - +0.100 (est.)
     - 0 (320 edges over reduced capacity)
     - 0
     - 22,071 cells, 393,037 um2, 66.4% of rows
   * - ch-12
     - 01:22 to 01:34
     - b8700ea
     - dds_channel
     - GDS with the review fixes, whole sign-off run without ``--record``: every
       check passes but the record (wire length 859,030 um against 841,710)
     - +0.227
     - 0
     - +0.085
     - not run
     - 0
     - 17,115 cells, 274,392 um2
   * - top-17
     - 01:23 to 01:45
     - b8700ea
     - dds_top
     - synthesis to GDS on the RTL with the review fixes and the partition of
       ch-12, whole sign-off run without ``--record``: every check passes but the
       record and the partition's verdict
     - +0.373
     - 0
     - +0.096
     - not recorded
     - 0
     - 22,071 cells, 393,037 um2, 66.4% of rows
   * - top-18
     - 02:00
     - 6f8a9ed
     - dds_top
     - floorplan to GDS on the spine of 438.48 um, flow extraction
     - +0.356 (est.)
     - 0 (est.)
     - +0.033 (est.)
     - not recorded
     - 0
     - 22,240 cells, 396,102 um2, 63.6% of rows; 55.1% at the start
   * - ch-13
     - 02:10 to 02:26
     - fec790f
     - dds_channel
     - ``make signoff RECORD=1``: whole sign-off run with ``--record``, SIGNOFF PASS
     - +0.227
     - 0
     - +0.085
     - not run
     - 0
     - 17,115 cells, 274,392 um2, 66.8% of core with SRAMs
   * - top-19
     - 02:26 to 02:51
     - fec790f
     - dds_top
     - the same run at the top, SIGNOFF PASS
     - +0.621 (func), +1.256 (shift); recovery +0.352 (shift)
     - 0
     - +0.030
     - not recorded
     - 0
     - 22,240 cells, 396,102 um2, 63.6% of rows
   * - top-20
     - 04:27
     - 9510d4a
     - dds_top
     - prelim to GDS with shared SRAM ties, full-group reset and ``scan_en`` trees and
       area recovery after placement; sign-off ``--only slack,electrical``
     - +0.190
     - 0
     - +0.121
     - not recorded
     - not recorded
     - 21,305 cells, 388,087 um2; placed 58.0% by the floorplan check
   * - top-21
     - 04:31
     - e59f8f2
     - dds_top
     - clock tree to GDS with the setup aim at 0.3 ns; sign-off ``--only
       slack,electrical``
     - +0.584 (func), +1.527 (shift)
     - 0
     - +0.105
     - not recorded
     - not recorded
     - 21,221 cells, 388,220 um2
   * - top-22
     - 04:41
     - 61ef93f
     - dds_top
     - placement to GDS with delay cells on the bus inputs, clock buffers clear of
       the straps and the new trunk reroute; sign-off ``--only slack,electrical``
     - +0.792 (func), +1.500 (shift)
     - 0
     - +0.137
     - not recorded
     - not recorded
     - 21,347 cells, 388,757 um2; placed 58.2%
   * - top-23
     - 05:02
     - 08a8251
     - dds_top
     - synthesis to GDS on the RTL that reads the ring level as 0 while the ring is
       closed; sign-off ``--only slack,electrical``
     - +0.515 (func), +1.978 (shift)
     - 0
     - +0.109
     - not recorded
     - not recorded
     - placed 58.3%
   * - ch-14
     - 05:08 to 05:28
     - 40e20e8
     - dds_channel
     - ``make signoff RECORD=1`` on a clean clone: RTL to GDS, whole sign-off run
       with ``--record``, SIGNOFF PASS
     - +0.227
     - 0
     - +0.085
     - not run
     - 0
     - 17,115 cells, 274,392 um2; placed 53.9%
   * - top-24
     - 05:28 to 05:53
     - 40e20e8
     - dds_top
     - the same run at the top, layout of the flow at 5181df5, SIGNOFF PASS
     - +0.758 (func), +1.382 (shift); recovery +0.605 (shift)
     - 0
     - +0.129
     - not recorded
     - 0
     - 20,981 cells, 385,431 um2; placed 58.3%; 55.1% at the start
   * - ch-15
     - 05:58 to 06:14
     - 40e20e8
     - dds_channel
     - ``signoff run --release`` on the layout of ch-14, after ``make handoff``,
       SIGNOFF PASS with the lock and the record compared
     - +0.227
     - 0
     - +0.085
     - not run
     - 0
     - as ch-14
   * - top-25
     - 06:16 to 06:35
     - 40e20e8
     - dds_top
     - ``signoff run --release`` on the layout of top-24, SIGNOFF PASS with the lock
       and the record compared
     - +0.758 (func), +1.382 (shift); recovery +0.605 (shift)
     - 0
     - +0.129
     - not recorded
     - 0
     - as top-24
   * - eco-01
     - 08:30 to 08:40
     - 71ded98
     - dds_top, ECO
     - release 1.1's first patch, with reuse searched in release 1.0's
       synthesized netlist (830 gates), through detailed route; flow timing only
     - -7.36 (flow, at ``u_ahb.status_flags[2]``)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - eco-02
     - 08:50 to 08:55
     - 0f7c437
     - dds_top, ECO
     - patch with reuse from the routed start (296 gates), new cells placed by
       timing at a density of 0.9, repair rounds; sign-off ``--only slack``
     - -0.030 (sign-off), -0.049 (flow)
     - not recorded
     - +0.129
     - not recorded
     - 0 (router)
     - not recorded
   * - eco-03
     - 08:56 to 10:14
     - 8eb2026
     - dds_top, ECO
     - the same at a density of 0.95; sign-off ``--only`` runs of slack and
       electrical, frozen, equivalence, placement, routing and antenna (pass) and
       DRC (fails inside the partition, with no partition verdict in that build)
     - +0.114 (func); recovery +0.562 (shift)
     - 0
     - +0.129
     - not recorded
     - 0 (router); 1,024 off-grid pin corners inside the partitions
     - 21,085 cells, 387,122 um2
   * - ch-16
     - 10:21 to 10:44
     - 9cb2170
     - dds_channel
     - ``make signoff RECORD=1`` on a clean clone: RTL to GDS, whole sign-off run
       with ``--record``, SIGNOFF PASS
     - +0.227
     - 0
     - +0.085
     - not run
     - 0
     - as ch-14
   * - top-26
     - 10:44 to 11:06
     - 9cb2170
     - dds_top
     - the same run at the top, release 1.0's layout rebuilt unchanged, SIGNOFF
       PASS
     - +0.758 (func), +1.382 (shift); recovery +0.605 (shift)
     - 0
     - +0.129
     - not recorded
     - 0
     - as top-24
   * - eco-04
     - 11:06 to 11:21
     - 9cb2170
     - dds_top, ECO
     - the same run on release 1.1's ECO (``signoff/dds_top_eco.toml``), the
       layout of eco-03 rebuilt unchanged, SIGNOFF PASS
     - +0.114 (func), +1.349 (shift); recovery +0.562 (shift)
     - 0
     - +0.129
     - not recorded
     - 0
     - 21,085 cells, 387,122 um2; 348 added, 244 removed, 9 resized, 0 moved
   * - ch-17
     - 11:32 to 11:50
     - 9cb2170
     - dds_channel
     - ``signoff run --release`` on the layout of ch-16, after ``make handoff``,
       SIGNOFF PASS with the lock and the record compared
     - +0.227
     - 0
     - +0.085
     - not run
     - 0
     - as ch-14
   * - top-27
     - 11:50 to 12:10
     - 9cb2170
     - dds_top
     - ``signoff run --release`` on the layout of top-26 (release 1.0), SIGNOFF PASS
       with the lock and the record compared
     - +0.758 (func), +1.382 (shift); recovery +0.605 (shift)
     - 0
     - +0.129
     - not recorded
     - 0
     - as top-24
   * - eco-05
     - 12:10 to 12:21
     - 9cb2170
     - dds_top, ECO
     - ``signoff run --release`` on the layout of eco-04 (release 1.1), SIGNOFF PASS
       with the lock and the record compared
     - +0.114 (func), +1.349 (shift); recovery +0.562 (shift)
     - 0
     - +0.129
     - not recorded
     - 0
     - as eco-04
   * - ch-18
     - 14:43 to 14:51
     - 89dcfde
     - dds_channel
     - whole sign-off on the first layout with spares, SIGNOFF FAIL: the tie nets
       shared their cells' names (parasitics, gate-level and power runs), and the
       bench lacked the revision bits' source (record 024)
     - +0.360
     - 0
     - +0.090
     - not run
     - 0
     - 26 clusters, 1.61% of the cell area
   * - ch-19
     - 14:51 to 14:59
     - c38a6af
     - dds_channel
     - the same, tie nets renamed, SIGNOFF FAIL on the record alone (new figures)
     - +0.360
     - 0
     - +0.090
     - not run
     - 0
     - 280,869 um2 (cell area)
   * - top-28
     - 14:59 to 15:11
     - c38a6af
     - dds_top
     - whole sign-off, SIGNOFF FAIL: antennas on ``ebus_in_data[86]`` and ``[91]``
       (ratios 1,311 and 1,303), the partition's verdict (record) and the record
     - +0.510 (func), +0.621 (shift)
     - 0
     - +0.102
     - not recorded
     - 0
     - 401,294 um2 (cell area); placed 59.98%
   * - ch-20
     - 15:30 to 15:36
     - fa200bc
     - dds_channel
     - ``make signoff RECORD=1`` in the working checkout, SIGNOFF PASS
     - +0.360
     - 0
     - +0.090
     - not run
     - 0
     - as ch-19
   * - top-29
     - 15:36 to 15:47
     - fa200bc
     - dds_top
     - the same run at the top, port diodes and the fabric clock's repair in,
       SIGNOFF PASS; every project check passed
     - +0.570 (func), +0.599 (shift); recovery +0.647 (shift)
     - 0
     - +0.088
     - not recorded
     - 0
     - 22,363 cells, 403,047 um2; placed 59.98%
   * - ch-21
     - 15:52 to 16:01
     - 9af7533
     - dds_channel
     - ``make signoff RECORD=1`` on a clean clone beside the lock folder, SIGNOFF
       PASS; the layout of ch-20 rebuilt unchanged
     - +0.360
     - 0
     - +0.090
     - not run
     - 0
     - as ch-19
   * - top-30
     - 16:01 to 16:13
     - 9af7533
     - dds_top
     - the same run at the top, SIGNOFF PASS and every project check; then ``make
       handoff`` failed the abstract comparison, 306 of the top's pins moved by
       the pin placer, so this layout was not released (record 024)
     - +0.570 (func), +0.599 (shift); recovery +0.647 (shift)
     - 0
     - +0.088
     - not recorded
     - 0
     - as top-29
   * - ch-22
     - 16:26 to 16:34
     - 83593f5
     - dds_channel
     - ``make signoff RECORD=1`` on a clean clone beside the lock folder, with
       ``--record``, SIGNOFF PASS; the layout of ch-20 rebuilt unchanged
     - +0.360 (func), +17.68 (shift)
     - 0
     - +0.090
     - not run
     - 0
     - 17,570 cells, 280,869 um2; placed 55.0%; 26 spare clusters, 1.61%
   * - top-31
     - 16:34 to 16:45
     - 83593f5
     - dds_top
     - the same run at the top, pins placed from release 1.0's abstract, SIGNOFF
       PASS; every project check passed (12 of 12 steps), then ``make handoff``
       with both abstracts equal to release 1.0's, the read-back and ``make
       test-handoff``
     - +0.838 (func), +1.019 (shift); recovery +0.703 (shift)
     - 0
     - +0.083
     - not recorded
     - 0
     - 22,014 cells, 398,936 um2; placed 59.4%; 39 spare clusters, 1.70%
   * - ch-23
     - 16:48 to 16:54
     - 83593f5
     - dds_channel
     - ``signoff run --release`` on the layout of ch-22, after ``make handoff``,
       SIGNOFF PASS with the lock and the record compared
     - +0.360
     - 0
     - +0.090
     - not run
     - 0
     - as ch-22
   * - top-32
     - 16:54 to 17:03
     - 83593f5
     - dds_top
     - ``signoff run --release`` on the layout of top-31 (release 2.0), SIGNOFF
       PASS with the lock and the record compared
     - +0.838 (func), +1.019 (shift); recovery +0.703 (shift)
     - 0
     - +0.083
     - not recorded
     - 0
     - as top-31
   * - eco-06
     - 18:54
     - f24c7d9
     - dds_top_eco
     - ``signoff run --only frozen`` on release 2.1's first routed layout (DEF md5
       ``eb74f54e``), the first run of the frozen configuration: FAIL, since
       ``[frozen].layers`` listed the layers allowed to change where it names those
       held (record 025)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0 cells added, removed, resized and moved; 15 nets rerouted
   * - eco-07
     - 18:55
     - 69ea0d4
     - dds_top_eco
     - the same layout with ``layers`` naming Via4 to TopMetal2: frozen PASS, 13 of
       13 items
     - not run
     - not run
     - not run
     - not run
     - not run
     - as eco-06
   * - eco-08
     - 18:56 to 19:46
     - 69ea0d4
     - dds_top_eco
     - every layout and timing group of the same layout with the testbench patch
       not yet in: all passed but power and IR (the bench expected release 2.0's
       ``ID``) and LVS (the partition's GDS, rewritten without a time stamp, had no
       sign-off yet); stopped in DRC's extra decks after the metal deck had found
       only the 1,024 known SRAM pin corners
     - +0.766 (func)
     - 0
     - +0.083
     - not run
     - not judged
     - as eco-06
   * - ch-24
     - 19:32 to 19:41
     - 16dd85a
     - dds_channel
     - ``make signoff RECORD=1`` on a clean clone beside the lock folder, with
       ``--record``, SIGNOFF PASS; the layout of ch-22 rebuilt unchanged (DEF md5
       ``639a7b24``)
     - +0.360 (func), +17.68 (shift)
     - 0
     - +0.090
     - not run
     - 0
     - as ch-22
   * - top-33
     - 19:41 to 20:00
     - 16dd85a
     - dds_top
     - the same run at the top, SIGNOFF PASS; release 2.0's layout of top-31 rebuilt
       unchanged (DEF md5 ``1780a88e``)
     - +0.838 (func), +1.019 (shift); recovery +0.703 (shift)
     - 0
     - +0.083
     - not recorded
     - 0
     - as top-31
   * - eco-09
     - 20:00 to 20:19
     - 16dd85a
     - dds_top_eco
     - the same run on release 2.1's metal change (DEF md5 ``eb74f54e``), SIGNOFF
       PASS; every project check passed (23 of 23 steps), then ``make handoff`` and
       ``make handoff-eco`` with every abstract equal to release 1.0's, the read-back
       and ``make test-handoff``
     - +0.766 (func), +1.019 (shift); recovery +0.703 (shift)
     - 0
     - +0.083
     - not recorded
     - 0
     - 22,014 cells, 398,936 um2; 0 cells added, removed, resized and moved; 15
       nets rerouted; 6 masks changed
   * - ch-25
     - 20:32 to 20:38
     - 16dd85a
     - dds_channel
     - ``signoff run --release`` on the layout of ch-24, after ``make handoff`` and
       ``make handoff-eco``, SIGNOFF PASS with the lock and the record compared
     - +0.360
     - 0
     - +0.090
     - not run
     - 0
     - as ch-24
   * - top-34
     - 20:38 to 20:45
     - 16dd85a
     - dds_top
     - ``signoff run --release`` on the layout of top-33 (release 2.0), SIGNOFF
       PASS with the lock and the record compared
     - +0.838 (func), +1.019 (shift); recovery +0.703 (shift)
     - 0
     - +0.083
     - not recorded
     - 0
     - as top-33
   * - eco-10
     - 20:45 to 20:53
     - 16dd85a
     - dds_top_eco
     - ``signoff run --release`` on the layout of eco-09 (release 2.1), SIGNOFF
       PASS with the lock and the record compared
     - +0.766 (func), +1.019 (shift); recovery +0.703 (shift)
     - 0
     - +0.083
     - not recorded
     - 0
     - as eco-09
   * - ch-26
     - 22:54 to 23:24 (26 December), with top-35
     - working checkout before a93f182
     - dds_channel
     - shakedown ``make signoff RECORD=1`` of base layer 3 in the working checkout,
       SIGNOFF PASS; release 2.0's partition rebuilt unchanged (DEF md5
       ``639a7b24``)
     - +0.360 (func), +17.68 (shift)
     - 0
     - +0.090
     - not run
     - 0
     - as ch-22
   * - top-35
     - 22:54 to 23:24 (26 December), with ch-26
     - working checkout before a93f182
     - dds_top
     - the same run at the top, SIGNOFF PASS (DEF md5 ``48437c35``); of the project
       steps only ``test-check-spares`` failed, since its metal cases named release
       2.0's nets (fixed in a93f182); record not kept
     - +0.535 (func); recovery +0.863 (shift)
     - 0
     - +0.068
     - not recorded
     - 0
     - 21,818 cells, 397,878 um2
   * - trial-150
     - not recorded (26 December)
     - 01647c0
     - dds_channel
     - ``make trial SAMPLE_PERIOD=6.667``: ``smp_clk`` at 6.667 ns with 0.200 ns
       uncertainty, synthesis to global route, views one corner a session
     - +0.154 (func, est.), +17.673 (shift, est.)
     - 0 (est.)
     - +0.099 (est.)
     - 0 (47 edges over reduced capacity)
     - not run
     - 17,966 cells, 282,780 um2, 55.4% placed
   * - trial-150
     - not recorded (26 December)
     - 01647c0
     - dds_top
     - the same trial at the top on the partition's trial views, to global route
     - +0.120 (func, est.), +0.637 (shift, est.)
     - 0 (est.)
     - +0.076 (est.)
     - 0 (33 edges over reduced capacity)
     - not run
     - 22,176 cells, 400,496 um2, 59.6% placed
   * - trial-135
     - not recorded (26 December)
     - 01647c0
     - dds_channel
     - ``make trial SAMPLE_PERIOD=7.407``, the trial's stages at the present period
       for reference
     - +0.539 (func, est.), +17.662 (shift, est.)
     - 0 (est.)
     - +0.089 (est.)
     - 0 (30 edges over reduced capacity)
     - not run
     - 17,570 cells, 280,865 um2, 55.0% placed
   * - trial-135
     - not recorded (26 December)
     - 01647c0
     - dds_top
     - the same at the top
     - +0.586 (func, est.), -0.148 (shift, est., the ``fab_rst_n`` recovery bound,
       which the stages do not repair)
     - 0 (func), -8.260 (shift) (est.)
     - +0.102 (est.)
     - 0 (7 edges over reduced capacity)
     - not run
     - 22,138 cells, 400,815 um2, 59.4% placed
   * - ch-27
     - 00:20 to 00:35
     - 1f2c6ad
     - dds_channel
     - ``make signoff RECORD=1`` on a clean clone beside the lock folder, with
       ``--record`` (its record gave way to ch-28's), SIGNOFF PASS; the partition of
       ch-24 rebuilt unchanged (DEF md5 ``639a7b24``)
     - +0.360 (func), +17.68 (shift)
     - 0
     - +0.090
     - not run
     - 0
     - as ch-22
   * - top-36
     - 00:35 to 01:03
     - 1f2c6ad
     - dds_top
     - the same run at the top, SIGNOFF PASS (DEF md5 ``48437c35``); every project
       step passed (15 of 15); 42 min 27 s in all
     - +0.535 (func), +1.075 (shift); recovery +0.863 (shift)
     - 0
     - +0.068
     - not recorded
     - 0
     - 21,818 cells, 397,878 um2
   * - ch-28
     - 01:58 to 02:11
     - 4b5e13e
     - dds_channel
     - ``make signoff RECORD=1`` on a clean clone beside the lock folder, with
       ``--record``, SIGNOFF PASS; the bench with its new checks; layout as ch-27
     - +0.360 (func), +17.68 (shift)
     - 0
     - +0.090
     - not run
     - 0
     - as ch-22
   * - top-37
     - 02:11 to 02:39
     - 4b5e13e
     - dds_top
     - the same run at the top, SIGNOFF PASS; layout as top-36 (DEF md5
       ``48437c35``); every project step passed (15 of 15); 41 min 15 s in all
     - +0.535 (func), +1.075 (shift); recovery +0.863 (shift)
     - 0
     - +0.068
     - not recorded
     - 0
     - 21,818 cells, 397,878 um2
   * - trial-b
     - not recorded
     - 390429b
     - dds_channel
     - ``make trial``: the 150 MHz grade's constraints on base layer 3's RTL and flow, to global route
     - +0.192 (func, est., recovery from ``rst_n``), +17.565 (shift, est.)
     - 0 (est.)
     - +0.100 (est.)
     - not recorded
     - not run
     - 17,751 cells, 281,285 um2, 55.7% placed
   * - trial-b
     - not recorded
     - 390429b
     - dds_top
     - the same at the top, with the flat and skew estimates
     - +0.446 (func, est.), +0.316 (shift, est.); flat +0.273 (est.)
     - 0 (est.)
     - +0.110 (est.)
     - 0 (11 edges over reduced capacity)
     - not run
     - 22,045 cells, 400,991 um2, 59.9% placed
   * - trial-g
     - not recorded
     - 3ecf4fd
     - dds_channel
     - ``make trial`` on the grade's RTL and flows before the last tree fix (record 028)
     - +0.677 (func, est.), +17.402 (shift, est.)
     - 0 (est.)
     - +0.100 (est.)
     - not recorded
     - not run
     - 18,934 cells, 294,180 um2, 56.7% placed
   * - trial-g
     - not recorded
     - 3ecf4fd
     - dds_top
     - the same at the top
     - +0.555 (func, est.), +0.980 (shift, est.); flat +0.339 (est.)
     - 0 (est.)
     - +0.099 (est.)
     - not recorded
     - not run
     - 22,064 cells, 402,555 um2, 59.8% placed
   * - trial-h
     - 06:01 to 06:10
     - 1d56f55
     - dds_channel
     - ``make trial`` on the commit that was signed off, three threads
     - +0.464 (func, est.), +17.375 (shift, est.)
     - 0 (est.)
     - +0.100 (est.)
     - 0 (6 edges over reduced capacity)
     - not run
     - 18,689 cells, 292,879 um2, 56.7% placed
   * - trial-h
     - 06:01 to 06:10
     - 1d56f55
     - dds_top
     - the same at the top
     - +0.578 (func, est.), +1.014 (shift, est.); flat +0.189 (est.)
     - 0 (est.)
     - +0.111 (est.)
     - 0 (1 edge over reduced capacity)
     - not run
     - 21,991 cells, 400,863 um2, 60.0% placed
   * - ch-29
     - 06:00 to 06:13
     - 1d56f55
     - dds_channel
     - ``make signoff RECORD=1`` on a clean clone beside the lock folder, ``dds_channel_150`` with ``--record``, SIGNOFF PASS (DEF md5 ``c3a393bf``)
     - +0.399 (func), +17.42 (shift); recovery +0.798
     - 0
     - +0.089
     - not run
     - 0
     - 18,689 cells, 292,879 um2
   * - top-38
     - 06:13 to 06:30
     - 1d56f55
     - dds_top
     - the same run, ``dds_top_150``, SIGNOFF PASS (DEF md5 ``533e8b93``)
     - +0.488 (func), +1.548 (shift); recovery +0.968 (shift)
     - 0
     - +0.066
     - not recorded
     - 0
     - 21,947 cells, 403,111 um2, 60.1% placed
   * - ch-30
     - 06:30 to 06:39
     - 1d56f55
     - dds_channel
     - the same run, ``dds_channel`` at 135 MHz on ch-29's layout, SIGNOFF PASS
     - +1.073 (func, recovery), +17.42 (shift)
     - 0
     - +0.089
     - not run
     - 0
     - as ch-29
   * - top-39
     - 06:39 to 06:56
     - 1d56f55
     - dds_top
     - the same run, ``dds_top`` at 135 MHz on top-38's layout, SIGNOFF PASS; 15 of 17 project steps passed (record 030); 68 min in all
     - +0.500 (func), +1.548 (shift); recovery +0.968 (shift)
     - 0
     - +0.066
     - not recorded
     - 0
     - as top-38
   * - ch-31
     - 07:16 to 07:24
     - 91be2e5
     - dds_channel
     - ``signoff run --release`` with ``dds_channel_150`` on the layout of ch-29, after ``make handoff``, SIGNOFF PASS with the lock and the record compared
     - +0.399
     - 0
     - +0.089
     - not run
     - 0
     - as ch-29
   * - top-40
     - 07:24 to 07:35
     - 91be2e5
     - dds_top
     - the same with ``dds_top_150`` on the layout of top-38, SIGNOFF PASS
     - +0.488
     - 0
     - +0.066
     - not recorded
     - 0
     - as top-38
   * - ch-32
     - 07:35 to 07:42
     - 91be2e5
     - dds_channel
     - the same with ``dds_channel`` on the layout of ch-29, SIGNOFF PASS
     - +1.073
     - 0
     - +0.089
     - not run
     - 0
     - as ch-29
   * - top-41
     - 07:42 to 07:52
     - 91be2e5
     - dds_top
     - the same with ``dds_top`` on the layout of top-38, SIGNOFF PASS (release 3.0)
     - +0.500
     - 0
     - +0.066
     - not recorded
     - 0
     - as top-38
   * - trial-i
     - 08:07 to 08:10
     - ea881e5
     - dds_channel
     - ``make trial``, five threads: the partition's pins from release 1.0's list (record 031)
     - +0.657 (func, est.), +17.402 (shift, est.)
     - 0 (est.)
     - +0.102 (est.)
     - not recorded
     - not run
     - 18,685 cells, 292,149 um2, 56.8% placed
   * - trial-i
     - 08:07 to 08:10
     - ea881e5
     - dds_top
     - the same at the top
     - +0.546 (func, est.), +0.982 (shift, est.); flat +0.377 (est.)
     - 0 (est.)
     - +0.100 (est.)
     - not recorded
     - not run
     - 22,161 cells, 402,024 um2, 59.8% placed
   * - trial-j
     - 08:12 to 08:15
     - 7242268
     - dds_channel
     - ``make trial``: and the SRAM branch trimmed towards 0.75 ns
     - +0.628 (func, est.)
     - 0 (est.)
     - +0.103 (est.)
     - not recorded
     - not run
     - 18,738 cells; SRAM advance 0.75 to 0.86 ns
   * - trial-j
     - 08:12 to 08:15
     - 7242268
     - dds_top
     - the same at the top
     - +0.491 (func, est.), -0.014 (shift, est., ``fab_rst_n`` into the ring's read-side resets)
     - -0.076 (shift, est.)
     - +0.114 (est.)
     - not recorded
     - not run
     - 21,949 cells, 399,963 um2, 59.5% placed
   * - trial-k
     - 08:18 to 08:21
     - 2a80efa
     - dds_top
     - ``make trial``: and the top's control trees kept from repair to their third level (the partition as in trial-j)
     - +0.579 (func, est.), +0.926 (shift, est.); flat +0.479 (est.)
     - 0 (est.)
     - +0.102 (est.)
     - not recorded
     - not run
     - 21,955 cells, 404,161 um2, 59.8% placed
   * - trial-l
     - 08:40 to 08:43
     - d051c5d
     - dds_channel
     - ``make trial`` on the flow that was recorded, SRAM trim at 0.72 ns
     - +0.628 (func, est.), +17.438 (shift, est.)
     - 0 (est.)
     - +0.103 (est.)
     - 0 (27 edges over reduced capacity)
     - not run
     - 18,715 cells, 292,699 um2, 56.8% placed
   * - trial-l
     - 08:40 to 08:43
     - d051c5d
     - dds_top
     - the same at the top, with the area recovery at 0.5 ns
     - +0.482 (func, est.), +1.092 (shift, est.); flat +0.319 (est.)
     - 0 (est.)
     - +0.105 (est.)
     - 0 (13 edges over reduced capacity)
     - not run
     - 22,008 cells, 402,911 um2, 59.3% placed
   * - ch-33
     - 08:48 to 08:59
     - 90c5c09
     - dds_channel
     - ``make signoff RECORD=1`` on a clean clone beside the lock folder, ``dds_channel_150`` with ``--record``, SIGNOFF PASS (DEF md5 ``d8350164``)
     - +0.479 (func, output), +0.550 (register setup), +17.325 (shift); recovery +0.819
     - 0
     - +0.075
     - not run
     - 0
     - 18,715 cells, 292,699 um2
   * - top-42
     - 08:59 to 09:14
     - 90c5c09
     - dds_top
     - the same run, ``dds_top_150``, SIGNOFF PASS (DEF md5 ``bb0010c0``)
     - +0.414 (func), +1.747 (shift); recovery +1.071 (shift)
     - 0
     - +0.056
     - not recorded
     - 0
     - 21,723 cells, 400,242 um2, 59.8% placed
   * - ch-34
     - 09:14 to 09:23
     - 90c5c09
     - dds_channel
     - the same run, ``dds_channel`` at 135 MHz on ch-33's layout, SIGNOFF PASS
     - +0.753 (func, output), +17.325 (shift); recovery +1.093
     - 0
     - +0.075
     - not run
     - 0
     - as ch-33
   * - top-43
     - 09:23 to 09:38
     - 90c5c09
     - dds_top
     - the same run, ``dds_top`` at 135 MHz on top-42's layout, SIGNOFF PASS; 19 of 19 project steps passed (record 031); 65 min in all
     - +0.770 (func), +1.747 (shift); recovery +1.071 (shift)
     - 0
     - +0.056
     - not recorded
     - 0
     - as top-42
   * - ch-35
     - 09:56 to 10:03
     - e9d27b4
     - dds_channel
     - ``signoff run --release`` with ``dds_channel_150`` on the layout of ch-33, after ``make handoff``, SIGNOFF PASS with the lock and the record compared
     - +0.479
     - 0
     - +0.075
     - not run
     - 0
     - as ch-33
   * - top-44
     - 10:03 to 10:13
     - e9d27b4
     - dds_top
     - the same with ``dds_top_150`` on the layout of top-42, SIGNOFF PASS
     - +0.414
     - 0
     - +0.056
     - not recorded
     - 0
     - as top-42
   * - ch-36
     - 10:13 to 10:20
     - e9d27b4
     - dds_channel
     - the same with ``dds_channel`` on the layout of ch-33, SIGNOFF PASS
     - +0.753
     - 0
     - +0.075
     - not run
     - 0
     - as ch-33
   * - top-45
     - 10:20 to 10:30
     - e9d27b4
     - dds_top
     - the same with ``dds_top`` on the layout of top-42, SIGNOFF PASS (release 3.0)
     - +0.770
     - 0
     - +0.056
     - not recorded
     - 0
     - as top-42
   * - trial-m
     - 12:07 to 12:11
     - 2509bbe and the flow changes of cf30456 in progress
     - both
     - ``make trial-gating`` with synthesis gates only (188 in the partition, 115 at the top), the top's gate branches for large gates only
     - partition +0.573, top +0.544 (func, est.)
     - 0 (est.)
     - +0.100, +0.111 (est.)
     - not recorded
     - not run
     - 55.1% and 59.3% placed; 53 hold cells at the top
   * - trial-n
     - 12:13 to 12:19
     - 2509bbe and the flow changes in progress
     - dds_top
     - and the RTL patch gating the top's sample-domain banks and mirrors (20 gates)
     - not judged: skew estimate 1.119 ns, every top sample register about 0.7 ns after its aim
     - 
     - 
     - not recorded
     - not run
     - 
   * - trial-o
     - 12:21 to 12:28
     - 2509bbe and the flow changes in progress
     - dds_top
     - and the sample gate branches aimed before the top's registers
     - +0.533 (func, est.)
     - 0 (est.)
     - +0.100 (est.)
     - not recorded
     - not run
     - 17,618 cells, 428 hold cells (333 on the timeline's scan inputs)
   * - trial-p
     - 12:30 to 12:38, again 13:10 to 13:19
     - cf30456, again 417269e
     - dds_channel
     - ``make trial-gating``: 173 gates, 1,558 flops behind them (record 032)
     - +0.344 (func, est.), +17.274 (shift, est.)
     - 0 (est.)
     - +0.102 (est.)
     - 0 (11 edges over reduced capacity)
     - not run
     - 17,707 cells, 289,190 um2, 55.0% placed
   * - trial-p
     - 12:30 to 12:38, again 13:10 to 13:19
     - cf30456, again 417269e
     - dds_top
     - the same at the top: 57 gates, 2,353 flops behind them, each large gate's bank a run of its own in the scan chains
     - +0.540 (func, est.), +0.873 (shift, est.); flat +0.214 (est.)
     - 0 (est.)
     - +0.097 (est.)
     - 0 (1 edge over reduced capacity)
     - not run
     - 17,223 cells, 368,131 um2, 53.9% placed; 53 hold cells
   * - trial-q
     - 12:38 to 12:44
     - cf30456
     - dds_channel
     - ``make trial`` without gating, base layer 4's source, the baseline of record 032
     - +0.597 (func, est.), +17.382 (shift, est.)
     - 0 (est.)
     - +0.103 (est.)
     - 0 (27 edges over reduced capacity)
     - not run
     - 18,715 cells, 292,699 um2, 56.8% placed
   * - trial-q
     - 12:38 to 12:44
     - cf30456
     - dds_top
     - the same at the top
     - +0.500 (func, est.), +0.951 (shift, est.); flat +0.334 (est.)
     - 0 (est.)
     - +0.103 (est.)
     - 0 (3 edges over reduced capacity)
     - not run
     - 22,336 cells, 401,405 um2, 59.3% placed; 32 hold cells
   * - top-46
     - 13:38 to 13:47
     - 90e2e6b
     - dds_top
     - ``make top-gds`` on base layer 4's source without gating, read by ``signoff run --only slack,electrical`` on ``dds_top_150`` (partition DEF md5 ``d8350164`` as ch-33, top DEF md5 ``ef25938c``)
     - +0.591
     - 0
     - +0.067
     - not recorded
     - not run
     - 59.6% placed
   * - ch-37
     - to 13:59
     - 847dd92
     - dds_channel
     - ``make signoff`` on a clean clone beside the lock, ``dds_channel_150`` without ``--record``, SIGNOFF PASS (DEF md5 ``d8350164``, ch-33's)
     - +0.479
     - 0
     - +0.075
     - not recorded
     - 0
     - as ch-33
   * - top-47
     - 13:59 to 14:13
     - 847dd92
     - dds_top
     - the same, ``dds_top_150`` on the head's top (DEF md5 ``ef25938c``), SIGNOFF FAIL on the record step alone: its setup and wire length are not release 3.0's recorded ones
     - +0.591
     - 0
     - +0.067
     - not recorded
     - 0
     - 403,100 um2 of cells, 16,507 synthesized cells
   * - ch-38
     - 14:39 to 14:46
     - 847dd92
     - dds_channel
     - the same, ``dds_channel``, SIGNOFF PASS
     - +0.753
     - 0
     - +0.075
     - not recorded
     - 0
     - as ch-34
   * - top-48
     - 14:46 to 14:58
     - 847dd92
     - dds_top
     - the same, ``dds_top``, SIGNOFF FAIL on the record step alone, as top-47
     - +0.591
     - 0
     - +0.067
     - not recorded
     - 0
     - as top-47

Notes on the table:

- ch-01 and top-02 time setup with ideal clocks, before the clock tree, so
  their hold figures are misses that hold repair clears later.
- The channel's first placement reports 54.2% over its rows, and sign-off
  reports cells and SRAMs over the core, which gives 67.0% for the routed
  partition. The flow's figure for that layout is 56.6% over the rows.
- The top's routed utilization counts its own cells over the 591,763 um2 of
  rows outside the partitions, the ring SRAMs and their halos.
- The trial syntheses ch-02 to ch-04 ran on the channel RTL as committed in
  da0ca3e and are not part of the flow. Their slack is by ideal clocks and
  fan-out wires, before any repair.
- top-09 is the layout that top-11 rebuilt unchanged. Flow slack at top-11 reads
  lower than sign-off because the flow's extraction is 0.06 to 0.3 ns
  pessimistic at the top.
- top-14 and top-15 were built on the netlist synthesized for top-13, before
  the reset-crossing RTL of b4302d5, and no sign-off group read them. A control
  run of top-15's stages with the old grid gave top-14's layout and slack again.
- top-16 is a trial of the flow of top-15 on the RTL with the reset crossings of
  b4302d5 and on the partition rebuilt at 01:04. No sign-off group read it.
- ch-12 to top-19 carry the fixes of the second review (record 015). ch-13 and
  top-19 are the recorded runs, and ``make signoff`` then ran the project's own
  checks on the same layouts: flat timing (``smp_clk`` setup +0.138, hold +0.109;
  ``fab_clk`` +1.095 and +0.033), skew 0.331 ns, current density 53% of the limit
  at the top and 26% in the partition, compliance, TopMetal2 spacing and the
  starting utilization passed. The floorplan check holds the placed top at
  59.4% and stays open.
- top-20 to top-23 are flow runs of the closure work (records 016 and 017), each
  read by a sign-off ``--only slack,electrical`` run alone, whose setup and hold
  the table gives. A slack run of the same kind on the layout of 5181df5 read
  the figures that top-24 then gave. ch-14 and top-24 are the closing runs of
  record 019. ch-14 rebuilt the partition of ch-13 unchanged. ch-15 and top-25
  are the release runs of release 1.0 on the same layouts.
- eco-01 to eco-03 are flow runs of release 1.1's ECO on release 1.0's routed top
  (record 021). eco-03's DRC run found 1,024 Metal1 pin corners 1 nm off the grid
  inside the partitions' own GDS. That run had no sign-off verdict of the
  partition beside it, so the partitions were checked inside the top. In the whole
  runs top-26 and eco-04 the partition's own run ch-16 had passed, the partitions
  were left out of the top's DRC as in top-24, and DRC passed.
- ch-16, top-26 and eco-04 are the recorded runs of release 1.1 (record 023), made by
  one ``make signoff RECORD=1`` on a clean clone of 9cb2170 from 10:19 to 11:25.
  ch-16 and top-26 rebuilt the layouts of ch-14 and top-24 unchanged, and eco-04
  read the ECO's layout of eco-03, which the same make rebuilt unchanged (DEF md5
  ``6a85bae8``). ``runs/dds_top_eco_cells.png`` is drawn by ``make eco-picture``.
- top-10 read the layout of top-09 for equivalence, power and drop (report of
  21:29, 30.7 mW without the partitions) and again for power and drop with each
  partition's power set to 17.9 mW (report of 21:40).

Records
-------

- ``001_channel_first_placement.rst``: first synthesis and placement of the
  partition and the choice of ``TONES`` (ch-01 to ch-04)
- ``002_top_channel_blockages.rst``: the top's congestion in its channels
  (top-01, top-02)
- ``003_top_first_placement.rst``: first synthesis and placement of the top and
  its size against the estimate (top-02)
- ``004_channel_extraction.rst``: the partition's first slack run and the
  extraction correlation (ch-05, ch-06)
- ``005_sram_clock_offset.rst``: SRAM input hold at both levels (ch-08, top-07)
- ``006_top_first_route.rst``: the top's first routes, pin access and port
  buffers (top-03, top-04)
- ``007_channel_signoff.rst``: the partition's whole sign-off runs (ch-07,
  ch-09, ch-10, ch-11)
- ``008_top_fabric_clock.rst``: the top's fabric port registers and the
  ``fab_rst_n`` recovery paths (top-05 to top-07)
- ``009_ring_level.rst``: the ring level that left out prefetched events
  (top-08, top-09)
- ``010_top_signoff.rst``: the top's whole sign-off runs (top-08, top-10,
  top-12, top-13)
- ``011_bench_gatesim_mutants.rst``: gate-level starts and mutant survivors of
  the partition, after ch-10
- ``012_partition_clock_trunks.rst``: the nets into the partitions' clock pins as
  clock trunks, in the compliance report and the flow (top-13 to top-15)
- ``013_top_rail_current.rst``: the top's Metal1 rail over its DC limit beside the
  clock buffers, and the extra Metal4 bars (top-13 to top-15)
- ``014_top_macro_halo.rst``: the floorplan check's macro halo against the plan's
- ``015_second_review.rst``: the second review's cases, the reset crossings,
  the envelope's staged set, the partition's timing and clock clusters, the
  trunk runs, the raised spine and the recorded runs ch-13 and top-19
- ``016_top_area.rst``: growth of the top's cells by class and net group, the
  shared SRAM ties, the reset and ``scan_en`` trees and area recovery (top-19 to
  top-24)
- ``017_margins.rst``: the worst hold and setup paths of ch-13 and top-19, what
  the next tenths would cost, and the two hold fixes (top-20 to top-24)
- ``018_tests.rst``: the short-``LEAD`` spacing run, the top's mutant survivors,
  the closed-ring ``STATUS`` case and the partition's ``test_mode``
- ``019_closing.rst``: the closing runs ch-14 and top-24, the hand-off and the
  release runs ch-15 and top-25
- ``020_ring_low_bench.rst``: release 1.1's testbench, the ``ring_low`` run and
  its failure on release 1.0's RTL, coverage and mutants of the patched copy
- ``021_eco_flow.rst``: release 1.1's ECO on release 1.0's routed top (eco-01 to
  eco-03): cones, patch, repair rounds, the frozen figures and their bounds
- ``022_review_findings.rst``: the review of release 1.0, with the routed
  netlists proved against the RTL, the hand-off SPEF's extractor and the
  ``restart`` count
- ``023_release_1_1.rst``: the recorded runs ch-16, top-26 and eco-04, the
  hand-off of both releases and the release runs of release 1.1
- ``024_release_2_0.rst``: the recorded runs ch-22 and top-31 and the release runs
  ch-23 and top-32 of release 2.0
- ``025_release_2_1.rst``: release 2.1's metal change, the attempts that failed,
  the development runs eco-06 to eco-08, the recorded runs ch-24, top-33 and
  eco-09 and the release runs ch-25, top-34 and eco-10
- ``026_base_layer_3.rst``: base layer 3's source, its equivalence with release
  2.1, the bench at both periods and its mutants, and the recorded runs ch-28
  and top-37 against release 2.0
- ``027_trial_150mhz.rst``: the trial of both levels at 150 MHz (trial-150, with
  trial-135 for reference) and the cause of R-12
- ``signoff_excerpts.rst``: verdict and check lines of the head's recorded runs and
  of the latest release runs of each configuration
- ``signoff.csv``: the figures that the latest recorded runs wrote

Layout pictures
---------------

The partition placed (layout of ch-21, release 2.0), with the FIFO SRAM pair along the
north edge, the envelope SRAM at the north-east corner and the pins at the
south-east corner:

.. image:: dds_channel_placed.png
   :width: 600

The routed partition (layout of ch-21):

.. image:: dds_channel_routed.png
   :width: 600

The top placed (layout of top-30, release 2.0), with the four partitions two by two
about the spine and the ring SRAMs facing across their band:

.. image:: dds_top_placed.png
   :width: 600

The routed top (layout of top-30):

.. image:: dds_top_routed.png
   :width: 600

Release 1.1's ECO on the routed top (layout of eco-04): the 348 cells it added in
red and the places of the 244 it removed in blue, beside the AHB slave at the mouth
of the north channel, with every other cell of release 1.0 where it was:

.. image:: dds_top_eco_cells.png
   :width: 600

Release 2.0's spare clusters in red, each with the outline of its 140 um reach,
and the revision pairs in cyan (``make spare-pictures``, layouts of ch-21 and
top-30):

.. image:: dds_channel_spares.png
   :width: 600

.. image:: dds_top_spares.png
   :width: 600

Base layer 3's routed top (layout of top-37, ``make top-routed-picture``):

.. image:: dds_top_3_routed.png
   :width: 600

Release 2.1's routed top (layout of eco-09, ``make eco-pictures``), which looks as
release 2.0's at this scale:

.. image:: dds_top_2_1_routed.png
   :width: 600

A window from (870, 985) to (1035, 1055) um over the metal change, drawn from both
GDS files: Metal1 to Metal5 of release 2.1 in grey, the shapes that the change
added in red and those it took away in blue (``make eco-pictures``, layouts of
top-33 and eco-09):

.. image:: dds_top_2_1_change.png
   :width: 600
