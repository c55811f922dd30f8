032 Base layer 4's source, a power breakdown of release 3.0 and a clock-gating trial
====================================================================================

Base layer 4 is release 3.0 at less power, with the same function, die, pins and
grades. This record gives its source, the power of release 3.0 by class of cell,
and a trial that gates the load-enable banks at both levels through global route
at 150 MHz. The trial is not a closing: its RTL patch and its synthesis setting
stay out of the head's flow, and the power targets of base layer 4 are set from it.

Source
------

``ID`` reads 0x0DD5_0400 (``ID_MAJOR`` 24'h0DD5_04, revision bits 8'h00). No other
RTL line changed (2476c5b). The testbench expects the new value, and so do the
failing copies whose messages quote it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench``, ``make bench-verilator``
     - 28 of 28 each, 14 runs at 7.407 and 6.667 ns (25 s and 88 s)
   * - failing copies of the bench and the 13 hand faults
     - all fail as before, apart from 0x0dd503 read as 0x0dd504
   * - ``signoff run --only lock,design,bench``, ``dds_top_150`` and ``dds_channel_150``
     - lock 2 of 2, design 14 of 14, bench 16 and 15 of 15 (dispatch 1000 per 1000
       clocks, latency 12)
   * - ``make equiv-release-3-0``
     - PASS: release 3.0's RTL from e9d27b4 and the head's, with release 3.0's
       ``ID`` constants put back into a copy of the head, each side synthesized and
       proved against the other's RTL, 3,999 of 3,999 compare points both ways
       (209 outputs, 3,748 SRAM and partition pins, 42 sequential inputs), 26 s and
       29 s
   * - ``make test-equiv-release-3-0``
     - ``slice_valid_unheld`` (``reg_slice`` loads ``out_valid`` on every edge) is
       refused by the copy check, and both proofs differ at ``ebus_out_valid`` in
       frame 8. An unreplaced ``ID`` differs at ``ahb_hrdata[10]`` with
       ``u_ahb.hrdata[8]`` to ``[10]``. A head that still reads 0x0DD5_03 is refused.
       11 min 17 s

Two planted differences inside the partition (``chan_idle`` without its
``!preread_busy`` term, and the sample held while idle) ended without an answer
after about 530 s each, so the failing case stands in the top. Such a run still
fails the target, but names no output. Since the head's RTL equals release 3.0's
byte for byte outside ``ID``, the passing proof shows today only that the two
builds agree.

While the proof was written, the failing cases of the two older proofs were seen
to compare the registers that the checker found with themselves, because the
found list took the name of the case's own list. Both are mended (8940181,
36c0bfe), and every case passes again with its registers really compared:
``event_clear_wins`` names ``u_ahb.ring_low_event`` on both sides, and each of
``copy_late`` and ``select_inverted`` has 16 registers differing, all named by its
header. Release 3.0's record quoted those tests as passing, which they did, on a
weaker comparison than their text said.

The head's flow still builds release 3.0's layouts with the new ``ID``. ``make
top-gds`` at six threads gave the partition's DEF of ch-33 again (md5 d8350164),
and a new top (DEF md5 ef25938c), whose ``signoff run --only slack,electrical`` on
``dds_top_150`` (top-46) passed with setup +0.591 ns and hold +0.067 ns. The top placed at
59.6% in the floorplan check. The spare check's metal cases now name its netlist
(the nearest load gate ``remap4930``, 262.6 um from the cluster, and the revision bit's
nets), and ``make test-check-spares-metal`` passes its good copy and fails all 29 cases.

``make signoff`` on a clean clone of 847dd92 beside the lock (13:48 to 14:14) rebuilt
the same two DEFs. ``dds_channel_150`` gave SIGNOFF PASS (ch-37), with ch-33's
figures. ``dds_top_150`` (top-47) passed 30 of its 31 steps and failed the record
step, which holds a run to the recorded figures of its configuration in
runs/signoff.csv:

.. code-block:: text

   FAIL  record       15 of 17 items passed, 0 s
           fail setup_slack_ns: 0.59108, recorded as 0.41355 (within 0.133)
           fail wire_length_um: 1.6391e+06, recorded as 1.5982e+06 (within 3.2e+04)

The top is a new layout, with release 3.0's figures on record, so the head is not
signed off, as intended. The recording that base layer 4 closes with will renew them.
Until then ``signoff/pending`` lists the record step of both top configurations, and
``signoff run --only slack,record`` on ``dds_top_150`` reads it OPEN with that row.
The 135 MHz configurations followed on the same layouts (14:39 to 14:58):
``dds_channel`` gave SIGNOFF PASS (ch-38), and ``dds_top`` (top-48) failed the record
step alone (setup 0.59108 against 0.76966 recorded, wire length as above). The
top's worst setup at both grades is now the AHB input ``ahb_hwdata[7]`` into
``u_ahb.hrdata[7]`` against its port budget (+0.591 ns); at 150 MHz the worst
sample-clock paths read +0.625 ns (``smp_data[11]`` at its pin) and +0.632 ns.
The project's own steps of ``make signoff`` then ran on the same clone, 21 of 21
passing in 25 min (15:10 to 15:35), ``test-equiv-release-3-0`` and
``prove-survivors`` among them.


Power of release 3.0 by class
-----------------------------

``make power-breakdown`` runs the testbench's workload at 6.667 ns once on the
top netlist with four copies of the partition netlist (62,590 ns, the sign-off's
window), dumps every cell pin of the top and of ``u_chan0``, and reads each
level's layout, typical parasitics and that dump. Every pin of both levels is
annotated. A register's class comes from the synthesis kind in its name
(``$_DFFE_`` with a load enable, ``$_DFF_`` without), and a register whose clock
passes a gate counts as gated first. ``make test-power-breakdown`` sees 12 spoiled
inputs fail, each with its own message.

The router counts 21% less than the sign-off. The scan flop's clock pin has
state-dependent power tables and one without a condition. The sign-off, like
OpenROAD, adds that one at full weight to the others (5.51 uW for
``chan_idle$_DFF_PN0_`` in both), and the router uses it only for the states that
the others leave out (3.28 uW). With ``POWER_ANALYSIS=openroad`` on the DEF of the
same layouts and the same dump, the totals come within 0.4% of the sign-off's.
Logic, clock tree and SRAMs agree between the two counts. The limits are the
sign-off's, so base layer 4's power targets are set in its count.

Release 3.0, layouts of ch-33 and top-42, typical corner (mW; flops or cells
beside each):

.. list-table::
   :header-rows: 1

   * - Class
     - Partition, router
     - Partition, sign-off count
     - Top's own, router
     - Top's own, sign-off count
   * - registers with a load enable
     - 861, 2.856
     - 4.829
     - 2,651, 8.202
     - 15.081
   * - registers without one
     - 469, 1.994
     - 3.173
     - 550, 1.997
     - 3.260
   * - registers behind a clock gate
     - 766, 2.562
     - 3.719
     - 384, 1.484
     - 2.108
   * - clock gates
     - 3, 0.018
     - 0.018
     - 2, 0.013
     - 0.014
   * - clock tree buffers
     - 486, 5.863
     - 5.863
     - 639, 10.355
     - 10.355
   * - logic
     - 13,689, 2.893
     - 2.923
     - 12,007, 0.681
     - 0.687
   * - other buffers, hold cells, spares
     - 2,441, 0.486
     - 0.570
     - 4,896, 2.167
     - 2.266
   * - SRAMs
     - 3, 0.195
     - 0.193
     - 3, 0.645
     - 0.644
   * - nets that the partitions drive
     - 
     - 
     - 4, 0.125
     - 0.000
   * - total
     - 16.87
     - 21.29
     - 25.67
     - 34.41
   * - block, with four partitions
     - 93.13
     - 119.56
     - 
     - 
   * - sign-off (ch-33, top-42)
     - 21.21
     - 21.21
     - block 119.19
     - block 119.19

The flop counts match the plan's table once the classes are merged (950 = 861 +
89 gated ones that also have an enable, and 3,035 at the top). The largest banks:

- partition, load enable: ``u_update_fifo.buffer`` (248 flops, 1.41 mW in the
  sign-off's count), ``u_envelope.queue_entry`` (96), the staged frequencies;
- partition, no enable: ``update_word``, ``u_update_fifo.read_data``, both
  phase accumulators, ``u_update_apply.stage_data``;
- top, load enable: ``u_timeline.queue_word`` (384, 1.25 mW router),
  ``pending_time`` (384, 1.23), ``queue_time`` (288, 0.93), ``upd_word`` (256,
  0.85), ``stage2_word`` (64);
- clock tree: the sample clock's root tree, 4.04 mW in the partition and 8.17 mW
  at the top, then the trees behind the RTL's gates.

One partition's activity stands for all four, the simulation has no glitches,
and logic is given to the unit that owns most of the registers it reaches. Four
partition leaf buffers drive nothing (``clkbuf_leaf_175``, ``_26``, ``_28`` and
``_30`` of ``smp_clk``, 21 uW each), and the spare flops are clocked.

Trial
-----

``make trial-gating`` builds both levels in ``build/trial_gating`` as ``make
trial`` does, with two changes of source:

- Synthesis gates every load-enable bank of four bits or more with
  ``sg13g2_slgcp_1`` and leaves the banks behind the RTL's own gates alone
  (``SYNTH_CLOCK_GATING``, off in the released flow). Its gates take at most five
  flops each. Synthesis gates no register whose clear comes from another
  register, and every sample-domain register of the top and the fabric mirrors
  are cleared through a reset synchronizer. The synthesis report that showed it is
  quoted in tools/README.rst.
- So ``trial/clock_gating.patch`` gates the top's largest banks in RTL through
  the ``clock_gate`` wrapper, each with its bank's whole enable: the six prefetch
  queue entries (115 flops each, when written), the eight pending times (48, when
  a coherent frequency is fetched for that tone), the four dispatch words (64,
  when dispatched to that channel), the snapshot (242, once a handshake) and the
  fabric mirrors (242, as a snapshot lands).

Every gate's ``SCE`` is on ``scan_en``: the layout's scan stage joins the inferred
gates' tied-low test enables to it (cf30456). No synchronizer stage and no phase
accumulator is behind a gate. The synthesis left the sample pipeline's
``stage1``/``stage2`` words and the dispatch counter, which load on most edges of
the workload, without one.

The baseline is ``make trial`` on the head's flow without gating (trial-q), since
trial-l's top carries release 3.0's ``ID``. Both at five threads.

.. list-table::
   :header-rows: 1

   * - Figure at global route, 150 MHz
     - Release 3.0's flow, trial-q
     - Gated, trial-p
     - Release 3.0 signed off (ch-33, top-42)
   * - gates, partition and top
     - 3 and 2
     - 173 and 57
     - 3 and 2
   * - flops behind gates, partition and top
     - 766 and 384
     - 1,558 and 2,353 of 2,096 and 3,585
     - 766 and 384
   * - smallest and largest bank behind one gate
     - 192 and 264
     - 3 (top) and 264 (partition)
     - 
   * - partition ``func`` setup, slow; hold, fast
     - +0.597; +0.103
     - +0.344; +0.102
     - +0.479; +0.075 routed
   * - top ``func`` setup, slow; hold, fast
     - +0.500; +0.103
     - +0.540; +0.097
     - +0.414; +0.056 routed
   * - ``shift`` setup, partition and top
     - +17.38, +0.951
     - +17.27, +0.873
     - +17.33, +1.747 routed
   * - flat estimate, ``smp_clk`` setup and hold
     - +0.334, +0.285
     - +0.214, +0.235
     - +0.369, +0.059 routed
   * - worst clock-gating setup, slow
     - not listed
     - partition +1.238 (``u_envelope.look_position[0]`` into an inferred gate),
       top +1.137 (``u_timeline.read_select[2]`` into ``g_dispatch[2]``)
     - 
   * - worst clock-gating hold, fast
     - 
     - partition +0.301, top +0.287 (``u_ahb.write_lead`` into an inferred gate)
     - 
   * - hold cells, partition and top
     - 84 and 32
     - 84 and 53
     - 84 and 25 routed
   * - partition register spread, late latency, slow
     - 0.149 ns
     - 0.170 ns
     - 0.123 ns routed (midway)
   * - top's sample registers against the launch aim
     - +19 ps
     - +99 ps
     - 6 ps
   * - sample-clock skew estimate, slow and fast
     - 0.453, 0.205 ns
     - 0.450, 0.223 ns
     - 0.430, 0.182 ns routed
   * - SRAM advance in the partition
     - 0.77 to 0.80 ns
     - 0.72 to 0.75 ns
     - 0.79 to 0.80 ns routed
   * - cells, partition and top
     - 18,715 and 22,336
     - 17,707 and 17,223
     - 18,715 and 21,723 routed
   * - cell area, partition and top
     - 292,699 and 401,405 um2
     - 289,190 and 368,131 um2
     - 
   * - placed utilization against 62% and 60%
     - 56.8% and 59.3%
     - 55.0% and 53.9%
     - 56.8% and 59.8%
   * - clock trunks held to Metal4 and Metal5
     - 117 and 171
     - 327 and 309
     - 
   * - edges over the reduced capacity; real overflow
     - 27 and 3; 0
     - 11 and 1; 0
     - 
   * - power, partition and top's own, router (mW)
     - 17.00 and 26.33
     - 14.51 and 18.04
     - 16.87 and 25.67
   * - power of the block, router (mW)
     - 94.34
     - 76.07 (-19.4%)
     - 93.13
   * - power, partition, top's own and block, sign-off's count (mW)
     - 21.42, 35.08, 120.77
     - 17.18, 22.09, 90.81 (-24.8%)
     - 21.21 and 119.19 (sign-off)

Setup is the trial report's worst over all path groups of ``func_150`` at the
slow corner, and TNS is 0.000 in both modes, at both corners and levels, in both
trials. The partition's worst path, 6 ps under the grade's +0.35 ns aim for
judging ideas, is the same envelope product as in trial-l
(``u_envelope.live_fraction[5]`` into ``product_high[22]``), both ends behind the
envelope's RTL gate: its launch leaf came out a ``buf_2`` at 1.53 ns against the
capture's ``buf_8`` at 1.35 ns. The flat estimate's worst lies in the same path
inside a partition copy, so it falls with it, under the +0.30 ns aim.

Power at global route by class
------------------------------

Both trials' global-route layouts, with estimated typical parasitics, and each
trial's own netlists run through the same workload (``make trial-power``, ``make
trial-gating-power``). The partition's slow view stands in for the typical one at
the top, where it only loads the partition's pins.

.. list-table::
   :header-rows: 1

   * - Class (router, mW)
     - Partition, trial-q
     - Partition, trial-p
     - Top's own, trial-q
     - Top's own, trial-p
   * - registers with a load enable
     - 861, 2.854
     - 69, 0.226
     - 2,651, 8.194
     - 691, 2.235
   * - registers without one
     - 469, 1.992
     - 469, 1.996
     - 550, 2.001
     - 541, 2.000
   * - registers behind a clock gate
     - 766, 2.572
     - 1,558, 2.648
     - 384, 1.470
     - 2,353, 1.979
   * - clock gates
     - 3, 0.018
     - 173, 0.411
     - 2, 0.012
     - 57, 0.138
   * - clock tree buffers
     - 486, 5.992
     - 814, 5.645
     - 989, 10.883
     - 784, 8.374
   * - logic
     - 13,689, 2.898
     - 12,132, 2.853
     - 12,086, 0.731
     - 8,092, 0.638
   * - other buffers, hold cells, spares, boundary nets
     - 2,441, 0.482
     - 2,492, 0.535
     - 5,084, 2.398
     - 4,077, 2.029
   * - SRAMs
     - 0.195
     - 0.194
     - 0.645
     - 0.645
   * - total
     - 17.00
     - 14.51
     - 26.33
     - 18.04

In the sign-off's count (``POWER_ANALYSIS=openroad``) the same layouts and dumps
give:

.. list-table::
   :header-rows: 1

   * - Sign-off's count (mW)
     - trial-q
     - trial-p
     - change
   * - partition
     - 21.42
     - 17.18
     - -19.8%
   * - top's own
     - 35.08
     - 22.09
     - -37.0%
   * - block, with four partitions
     - 120.77
     - 90.81
     - -24.8%
   * - registers of all three classes, block
     - 67.32
     - 39.95
     - -40.7%

Only the registers and the gates move between the two counts. Release 3.0's
routed block reads 119.56 mW in the same count, so global route comes within 1%
of it here.

The gated flops cost about a third of what an ungated one does: the timeline's
384 queue word flops fall from 1.25 to 0.07 mW. The gates themselves take 0.41 mW
a partition, where 173 gates of four or five flops stand. The clock tree buffers
gain in number (two under each inferred gate in the partition) and lose in power,
since those behind a gate switch only when it opens. The sample clock's root tree
is the largest class left: 4.27 mW in the partition and 6.34 mW at the top.

Gates in the tree, and the trunk rule
-------------------------------------

- Partition: the tree builder takes every gate into its tree. The three RTL gates
  sit three or four buffers below the clock pin with 51 to 64 buffers behind them.
  The inferred gates sit six to eight levels down, as deep as the leaf clusters,
  and the builder puts one to three buffers behind each to balance them with the
  free leaves.
- Top: a gate with more flops than one leaf buffer takes (22: the two bus-stage
  gates and the twenty of the patch) gets a branch of its own from its clock's
  spine, and the sample-domain ones are lengthened to the partitions' launch
  figure before the top's registers are measured (104 chain buffers against 13).
  The 35 inferred gates, at most five flops each, stay sinks of their clock's tree
  and drive their flops themselves.
- A clock trunk is a clock net that drives a buffer, inverter or gate. Every
  gate's input net is a trunk and is held to Metal4 and Metal5 with the flop pins
  that share it. A gate's output net is a trunk where it drives buffers (all 173
  in the partition, the 22 branch gates at the top) and a leaf where it drives
  flops alone (the 35 small gates at the top). The trunks grow from 117 to 327 in
  the partition and from 171 to 309 at the top. The compliance check classes
  nets the same way. It judges routed wires, so it did not run on the trial.

Checks of the trial
-------------------

``make trial-gating-checks`` (43 s): the testbench's 28 runs pass on the trial's
RTL at both periods; the placed netlists are proved equal to that RTL, 765 of
765 compare points in the partition and 1,475 of 1,475 at the top; and scan shift
passes through every chain of both placed netlists (2 chains and 2,640 bits in
the partition, 12 chains and 22,508 bits at the top), so every flop behind a gate
shifts. The patched RTL itself is judged by the bench, not proved equal to the
source.

On the way
----------

- trial-m, synthesis gates only, 188 in the partition and 115 at the top, with
  gates also behind the RTL's own (the top's tree stage until then hung every
  gate on the fabric clock's gate branch, which put sample-domain gates on
  ``fab_clk``, and stopped): partition +0.573, top +0.544, 53 hold cells at the
  top. The bus stages' gated branches came 0.3 and 0.4 ns late behind the second
  gates, and the top's sample-domain banks were left ungated.
- trial-n, the RTL patch added: the gated sample branches were aimed at the
  free registers after those had been aimed with the branches still early, so
  every top sample register ended about 0.7 ns after the partitions' launch, and
  the skew estimate failed at 1.119 ns. The branches are now aimed first.
- trial-o: 428 hold cells at the top, 333 of them on scan inputs in the timeline.
  The branch chains are balanced at the slow corner and run apart at the fast
  one, and scan links between a gated bank and its free neighbours have no
  logic between them. The chains now take each gated bank as a run of its own
  after the free flops (cf30456): 53 hold cells in trial-p.

Further, and its cost
---------------------

- The root tree: 4.3 mW a partition and 6.3 mW at the top switch on every edge.
  Gates placed higher in the tree, so that whole branches stop, would take the
  leaf buffers with them. That needs gates on larger banks in RTL, with their
  enables timed against an earlier clock (the inferred gates here have over
  1.1 ns of setup to spare).
- The partition's ungated banks: ``update_word``, the FIFO's read data and the
  stage data load on most edges of the workload and stay ungated, and the
  accumulators may not be gated.
- The sample pipeline's ``stage1``/``stage2`` words at the top (about 0.45 mW
  each) could take gates in RTL if the workload leaves them idle often enough,
  which the breakdown of a sparser workload would show.
- Cost seen here: 6 ps under the partition's aim at global route, the flat
  estimate 0.12 ns lower, the top's sample registers 99 ps late against their aim
  (30 ps aimed), 91 more chain buffers and 21 more hold cells at the top, and 210
  and 138 more trunks. Area falls: the enable multiplexers go, and placed
  utilization drops by 1.8 and 5.4 points.

Not run
-------

Detailed routing, extraction, the sign-off and the compliance check on the
trial. The power of the trial's layouts at the fast or slow corner. A proof of the
patched RTL against the source. Activity of a sparser workload.
