027 Trial of both levels at 150 MHz
===================================

The next base layer is planned for a 150 MHz grade. We built both levels of the
head (base layer 3's RTL of 6e63614, with the flow, floorplan and settings
unchanged) with the sample clock at 6.667 ns and its setup uncertainty at 0.200
ns, 3% of the period, through placement, the clock tree and global route. The
constraints take the period from ``SAMPLE_PERIOD``, and the crossing bounds of
one sample period follow it. Every other constraint, port budget, the fabric
clock, scan, clock gates and the 5% derates are as for 135 MHz. Closing the
grade was not part of the trial.

``make trial SAMPLE_PERIOD=6.667`` on 01647c0 (run trial-150) synthesized the
partition at 6.667 ns, ran its stages to global route, wrote its abstract and its
slow, typical and fast views one corner a session from the global-route database
with parasitics estimated from the global routes, and built the top on those
views through the same stages. ``make trial SAMPLE_PERIOD=7.407`` (run
trial-135) did the same at the present period, so that the two differ in the
period alone. Both ran on five cores with five threads, in 98 s and 113 s. The
stages took under 4 s each but for the clock tree (15 s partition, 23 s top),
global route (6 s, 10 s) and the top's placement (11 s). Every figure below
comes from ``build/period_6.667/reports`` or ``build/period_7.407/reports`` of
these runs unless named otherwise. They rest on global-route estimates, and at
the top on partition views built from them, so all are estimates. Nothing was
routed in detail, extracted or signed off.

Slack
-----

Worst slack and total negative slack in ns, setup at the slow corner with each
mode's constraints as the sign-off holds them, and hold at the fast corner
after the clock tree.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Placement
     - Clock tree
     - Global route
     - Hold after the tree
     - trial-135, global route
   * - partition ``func``
     - +0.394, 0
     - +0.212, 0 (recovery; ``smp_clk`` +0.250)
     - +0.154, 0 (recovery +0.162)
     - +0.099
     - +0.539, 0 (hold +0.089)
   * - partition ``shift``
     - +17.466, 0
     - +17.332, 0
     - +17.673, 0
     - +0.099
     - +17.662, 0
   * - top ``func``
     - +0.587, 0
     - +0.438, 0
     - +0.120, 0 (``fab_clk`` +1.064)
     - +0.076
     - +0.586, 0 (hold +0.102)
   * - top ``shift``
     - +1.791, 0
     - +0.768, 0
     - +0.637, 0
     - +0.076
     - -0.148, -8.260

Both levels meet 6.667 ns at global route. The margins are thin for this stage.
trial-135's partition, which is release 2.0's partition placed and clocked the
same (its placed and clock-tree DEFs equal ch-24's), reads +0.539 ns at this
stage, and that partition signed off at +0.360 ns (ch-24). If the trial's
partition loses as much, its
worst groups come to about -0.03 ns. The top's ``shift`` figure in both runs is
the 10 ns bound from ``fab_rst_n`` through the test-mode bypass into the ring's
read-side resets, a recovery check that the period does not touch. The layout
stages repair only the functional mode, and trial-135 misses that bound by 0.148
ns at this stage, where top-33 signed off +0.703 ns of ``shift`` recovery.

Worst paths
-----------

The twenty worst setup paths of each level at global route, grouped by the
units of their start and end points, from ``make trial SAMPLE_PERIOD=6.667``
(``reports/LEVEL/groute_func/paths.rpt``, cell suffixes cut):

.. code-block:: text

   dds_channel
   group u_update_apply -> g_tone[1].u_tone.u_phase_acc: 2 paths, worst 0.154
        0.154 u_update_apply.commit[1]/Q -> g_tone[1].u_tone.u_phase_acc.accumulator[31]/D
        0.301 u_update_apply.commit[1]/Q -> g_tone[1].u_tone.u_phase_acc.accumulator[30]/D
   group g_tone[0].u_tone -> g_tone[0].u_tone.u_amp_mult: 4 paths, worst 0.189
        0.189 g_tone[0].u_tone.amplitude_final[8]/Q -> g_tone[0].u_tone.u_amp_mult.partial_high[23]/D
        0.190 g_tone[0].u_tone.amplitude_final[2]/Q -> g_tone[0].u_tone.u_amp_mult.partial_low[23]/D
        0.193 g_tone[0].u_tone.amplitude_final[2]/Q -> g_tone[0].u_tone.u_amp_mult.partial_low[24]/D
        0.313 g_tone[0].u_tone.amplitude_final[8]/Q -> g_tone[0].u_tone.u_amp_mult.partial_high[22]/D
   group u_envelope -> g_tone[1].u_tone: 3 paths, worst 0.206
        0.206 u_envelope.envelope[10]/Q -> g_tone[1].u_tone.envelope_high[21]/D
        0.286 u_envelope.envelope[2]/Q -> g_tone[1].u_tone.envelope_low[21]/D
        0.339 u_envelope.envelope[10]/Q -> g_tone[1].u_tone.envelope_high[20]/D
   group u_envelope -> u_envelope: 5 paths, worst 0.225
        0.225 u_envelope.live_fraction[9]/Q -> u_envelope.product_high[23]/D
        0.320 u_envelope.live_fraction[9]/Q -> u_envelope.product_low[25]/D
        0.324 u_envelope.live_fraction[9]/Q -> u_envelope.product_low[24]/D
        0.352 u_envelope.staged_rate[1]/Q -> u_envelope.staged_position_3[3]/D
        0.373 u_envelope.staged_rate[1]/Q -> u_envelope.staged_position_3[1]/D
   group u_envelope -> g_tone[0].u_tone: 1 paths, worst 0.229
        0.229 u_envelope.envelope[3]/Q -> g_tone[0].u_tone.envelope_low[21]/D
   group u_update_apply -> g_tone[0].u_tone.u_phase_acc: 1 paths, worst 0.258
        0.258 u_update_apply.commit[0]/Q -> g_tone[0].u_tone.u_phase_acc.accumulator[31]/D
   group g_tone[1].u_tone -> g_tone[1].u_tone.u_amp_mult: 3 paths, worst 0.277
        0.277 g_tone[1].u_tone.amplitude_final[2]/Q -> g_tone[1].u_tone.u_amp_mult.partial_low[24]/D
        0.284 g_tone[1].u_tone.amplitude_final[2]/Q -> g_tone[1].u_tone.u_amp_mult.partial_low[23]/D
        0.340 g_tone[1].u_tone.amplitude_final[8]/Q -> g_tone[1].u_tone.u_amp_mult.partial_high[21]/D
   group g_tone[0].u_tone -> g_tone[0].u_tone: 1 paths, worst 0.305
        0.305 g_tone[0].u_tone.amplitude_delay_2[3]/Q -> g_tone[0].u_tone.envelope_high[21]/D
   dds_top
   group u_ring -> u_timeline.u_phase_mult: 6 paths, worst 0.120
        0.120 u_ring.fetch_data[17]/Q -> u_timeline.u_phase_mult.p02[15]/D
        0.252 u_ring.fetch_data[17]/Q -> u_timeline.u_phase_mult.p02[14]/D
        0.343 u_ring.fetch_data[17]/Q -> u_timeline.u_phase_mult.p02[13]/D
        0.428 u_ring.fetch_data[12]/Q -> u_timeline.u_phase_mult.p11[15]/D
        0.434 u_ring.fetch_data[17]/Q -> u_timeline.u_phase_mult.p02[12]/D
        0.462 u_ring.fetch_data[4]/Q -> u_timeline.u_phase_mult.p10[15]/D
   group dds_top -> port: 14 paths, worst 0.410
        0.410 smp_data[42]/Q -> smp_data[42]
        ... 13 more smp_data registers to their pins, +0.411 to +0.469

No group fails. In every partition group the launch register is clocked 0.11 to
0.21 ns after the capture register (1.36 to 1.47 ns against 1.25 to 1.31 ns).
The launches are clock-gated tone and envelope registers and the commit strobes,
and at the top the ring's fetch registers, 0.21 ns after the multiplier. A
tighter tree, the gated branches first, would win up to that on every group
without a change to the logic, and is the first thing to try. Beyond it:

.. list-table::
   :header-rows: 1

   * - Group
     - Path
     - What would close it, and its cost
   * - ``commit`` into the phase accumulator (+0.154, tone 1; +0.258, tone 0)
     - 36 cells, 5.34 ns from Q: the commit strobe fans out through 0.84 ns of
       inverters and buffers, then selects the addend of the 32-bit add
     - a copy of the strobe for the accumulator's select, a few flops a tone; or
       the select after the add, one more 32-bit adder a tone. Neither adds a
       clock of latency
   * - amplitude into the 17 x 8 half products, E8 (+0.189, +0.277)
     - 32 cells, 5.50 ns from Q
     - a third multiplier stage: one clock more, 13 of the 16 allowed and within
       the planned 14, applied to every kind of value so that all stay equal
   * - envelope into amplitude times envelope, E5 (+0.206, +0.229, and +0.305
       from the delayed amplitude)
     - 28 cells, 5.26 ns from Q
     - as above, one clock more if split
   * - envelope interpolation products, E3 (+0.225)
     - 29 cells, 5.36 ns from Q
     - as above, one clock more if split
   * - ring read data into the phase multiplier's digit products (+0.120)
     - the fetch register at the ring SRAM pins drives 0.10 pF of wire towards the
       spine, 0.75 ns from its clock with a 0.62 ns edge, then 1.26 ns through an
       inverter, a repair inverter and a fan-out buffer, then 3.7 ns of 8 x 8
       digit products
     - a stronger fetch register or a buffer at its output; or a register between
       fetch and multiply, 96 scan flops (about 6,100 um2) and one more read in
       flight for the prefetch queue to count. That adds no clock to the 12 from
       ``now`` to the pins, because the multiplier works ahead of the match
   * - ``smp_data`` registers to the pins (+0.410)
     - timed from the clock pin: 2.38 ns of insertion delay, 0.34 ns from clock to
       output and 0.74 ns to the pin, against 6.667 - 0.200 - 2.6 = 3.867 ns
     - an earlier clock for the top's sample registers (R-12 below, whose
       what-if spent the gain on fewer repair cells, +0.443 ns); or the registers
       nearer the south mouth

Latency is 12 clocks, derived in *Trestle-DDS plan* ("Latency"), against 16.

SRAM paths
----------

Worst read data setup at the slow corner, and the worst input group's setup and
hold after repair, in ns at global route (``reports/LEVEL/groute_func/sram.rpt``).
The clock offsets are the flow's: the partition's SRAM clocks come 0.82 to 0.84
ns before its register mean (0.73 to 0.75 ns in trial-135), and the top's ring
read clocks 0.49 ns before its sample registers and its write clocks 0.74 ns
before its fabric registers (the top's clock tree report).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Read, trial-150
     - Read, trial-135
     - Inputs setup, trial-150
     - Inputs hold, trial-150
   * - envelope
     - +1.545
     - +2.214
     - +4.400 (``A_MEN``)
     - +0.196
   * - FIFO high
     - +0.990
     - +1.779
     - +2.008 (``B_MEN``)
     - +0.212
   * - FIFO low
     - +0.765
     - +0.729
     - +2.003 (``B_MEN``)
     - +0.210
   * - ring 0, 1, 2
     - +0.888, +0.915, +0.897
     - +1.672, +1.650, +1.644
     - +1.503 (``B_MEN``); writes +6.72 or more
     - +0.158

The 2P macro gives read data 5.56 ns after its clock at the slow corner with the
late derate, so at 6.667 ns a read has 6.667 - 5.56 - 0.44 (setup) - 0.200 = 0.47
ns for its wire before the offset. Less its offset, the FIFO's low read would
miss by about 0.06 ns and its high read keep about 0.17 ns. The write inputs keep
over 3 ns of setup.

Ports
-----

Worst setup slack at the slow corner and hold at the fast one, in ns at global
route, against the unchanged budgets (``reports/LEVEL/groute_func/ports.rpt``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Setup, trial-150
     - Setup, trial-135
     - Hold, trial-150
   * - partition ``upd_word``, ``upd_valid``, ``time_zero``
     - 4.444 in
     - +0.761, +0.916, +1.039
     - +1.216, +1.873, +1.822
     - +0.100
   * - partition ``rst_n`` (recovery)
     - 4.444 in
     - +0.162
     - +0.539
     - +0.169
   * - partition ``fifo_afull``, ``chan_idle``
     - 4.444 out
     - +0.791, +0.958
     - +1.639, +1.539
     - +0.289
   * - partition ``sample``, ``late_count``, ``apply_now_count``
     - 4.444 out
     - +1.239, +1.100, +1.257
     - +1.930, +1.913, +1.996
     - +0.106
   * - partition ``scan_in``, ``scan_out``
     - 3.704
     - +1.877, +1.636
     - +2.464, +2.343
     - +0.144
   * - top's side of the partition pins, worst (``rst_n``)
     - flop to flop
     - +1.976 (data pins +3.830 or more)
     - +1.783
     - +0.215
   * - ``smp_data``
     - 2.6 out, from the pin
     - +0.410
     - +0.627
     - +1.248
   * - ``smp_sync``
     - 3.0 in, from the pin
     - +1.115
     - +1.995
     - +0.538
   * - AHB-Lite in, out
     - 5.0, 5.0 (``fab_clk``)
     - +1.064 (``ahb_hwdata``), +2.796
     - +1.144, +3.044
     - +0.250
   * - electrode bus in, out
     - 4.5, 4.0 (``fab_clk``)
     - +1.517 (``ebus_out_ready``), +4.612
     - +1.871, +4.270
     - +0.174
   * - ``fab_rst_n``
     - 5.0 in
     - +1.474
     - +1.390
     - +0.594

The partition's budgets stay at 4.444 ns, so its side of each port has 2.223 ns
at 6.667 ns (33% of the period), and its reset tree's recovery is the tightest
port at +0.162 ns. The top's side of the same paths keeps more than 3.8 ns on
every data pin.

Skew and hold repair
--------------------

The top's flat skew measure, run on both levels' global-route netlists with the
estimated parasitics and judged by the project's skew check, from ``make trial
SAMPLE_PERIOD=6.667`` (``dds_top_estimate/skew/skew.rpt`` and
``reports/skew.txt``, estimate):

.. code-block:: text

   slow all        registers 11222 skew 0.428 (latency midway), 0.450 (late), 0.644 (late max less early min)
   fast all        registers 11222 skew 0.282 (latency midway), 0.296 (late), 0.380 (late max less early min)
   PASS sample clock skew within 0.7 ns at every corner: slow 0.644 ns (11222 registers; midway 0.428, late 0.450), fast 0.380 ns (11222 registers; midway 0.282, late 0.296)

Over the partitions alone the figures are the same: at this stage the
partitions' own spread, set by six FIFO registers on one late leaf (1.569 ns
from the pin against 1.353 ns for the next latest), covers the top's registers.
trial-135 gives 0.639 ns at the slow corner.

Hold repair left the top with 402 hold cells at global route (264 buffers and
138 delay cells, 193 of them after the clock tree), against 368 in trial-135 and
365 (308 buffers, 57 delay cells) in release 2.0's routed top. Of the 402, 234
delay the partitions' ``late_count`` and ``apply_now_count`` into
``u_snapshot`` and 134 the registers of the top's own level, 114 of them the
``smp_data`` registers behind the partitions' ``sample``. The partition has 71
(43 and 28), against 98 in trial-135.

Cells and utilization
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (ch-22, top-31, routed)
     - trial-135, global route
     - trial-150, global route
   * - partition cells synthesized, placed, at global route
     - 14,580, 16,786, 17,570
     - 14,580, 16,786, 17,570
     - 14,579, 16,906, 17,966
   * - partition cell area
     - 280,869 um2
     - 280,865 um2
     - 282,780 um2 (+0.7%)
   * - partition placed utilization (floorplan check, bound 62%)
     - 55.0%
     - 55.0%
     - 55.4%
   * - top cells at global route, cell area
     - 22,014, 398,936 um2
     - 22,138, 400,815 um2
     - 22,176, 400,496 um2 (+0.4%)
   * - top placed utilization (floorplan check, bound 60%)
     - 59.4%
     - 59.4%
     - 59.6%
   * - global-route overflow, edges over the reduced capacity (partition, top)
     - 0; 30 and 29 (ch-24, top-33)
     - 0; 30 and 7
     - 0; 47 and 33

The partition at 135 MHz is release 2.0's, since its RTL is unchanged. The top
of trial-135 has 124 cells more than release 2.0's, with base layer 3's RTL and
the partition views from global route; we did not separate the two. At 150 MHz
the partition grows by 396 cells (2.3%) in repair, and the top stays within 0.4
points of its placement bound.

R-12
----

The top's clock tree stage (``flow/top/cts.tcl``) lengthens the branch of the
top's sample registers until their mean arrival equals the partitions'
registers as the partitions' slow timing view gives them (*Trestle-DDS plan*,
"Clocks"): the arrival at each partition's clock pin plus the view's
``max_clock_tree_path`` at that pin's slew. That arc is the partition's latest
register, not its registers as a whole. In a session of our own on ch-24's final
partition and parasitics, at the slow corner with an ideal clock at the pin as
the views are written, the registers lie at 1.063 to 1.360 ns, midway between
early and late, with a mean of 1.149 ns, and the view gives 1.360. The latest 65
are 63 FIFO buffer and read-data registers and two spare flops, at 1.32 to 1.36
ns, and every other register is at 1.25 ns or earlier. The output registers,
which launch every path into the top, lie at 1.07 to 1.15 ns. The aim therefore
sits 0.21 ns past the partitions' mean and about 0.27 ns past their outputs.

Two smaller terms come on top, in the stage's own figures at the slow corner
with placement estimates. The branch grows in ``sg13g2_buf_4`` steps of 0.121
ns, and the loop stops at the step nearest the aim, 2.179 ns after five (-0.068)
or 2.301 ns after six (+0.054), so release 2.0 took six. And the aim is measured
once, before the chains are inserted. Each chain's first buffer takes a
``sg13g2_buf_16`` input off the climb net that every branch hangs from, which
sped the partitions' pins by 21 ps after the top's chain and both branches by 25
to 27 ps after the SRAM chain. A rerun of top-33's clock tree stage from its
placed database, in a copy of the stage with prints added (not committed; the
same DEF came out), shows the steps:

.. code-block:: text

   step smp_clk_top: buffer 5 now 2.058 next 2.179 aim 2.247
   step smp_clk_top: buffer 6 now 2.179 next 2.301 aim 2.247
   probe after_top: partition 2.225 top 2.301
   probe after_sram: partition 2.200 top 2.274
   probe end: partition 2.202 top 2.285

The 54 ps past the aim and the 22 ps by which the aim then moved make 76 of the
83 ps in the stage's report, and legalization the rest. The flat measure of
top-33 adds the 0.21 ns above: the top's sample registers have a mean of 2.125
ns and the partitions' 1.845 ns, 0.280 ns apart, at the slow corner. Every path
from a partition output into the top loses that much hold, and that is where
the hold repair goes (above). The same spread sets the skew. Record 024's 0.450
ns is the measure's midway figure, the spread of (early + late) / 2 over all
11,222 sample registers. The project's skew check holds the widest figure to 0.7
ns, the latest late arrival less the earliest early one with the derates: 0.648
ns, the top's late 2.318 ns against a partition's early 1.670 ns, in the skew
report of top-33's layout, which eco-09's own check repeats. Over the
partitions alone it is 0.490 ns.

In trial-150 the loop ended 32 ps short of its aim and the stage's report shows
the top 2 ps from the view. The view's arc is 1.569 ns against a mean of 1.249 ns
and outputs at 1.19 to 1.21 ns, so the top still clocks 0.27 ns after the
partitions' mean in the flat estimate (2.319 against 2.045 ns), with the hold
cells above.

What would fix it for the grade, from a what-if on trial-150's placed top (a copy
of the clock tree stage whose aim was 0.372 ns earlier, the view's arc less the
partitions' output registers, then the unchanged global-route stage and the
trial's reports; not committed):

- hold cells 41 (19 buffers, 22 delay cells) instead of 402, top cells 21,606
  and 396,604 um2 instead of 22,176 and 400,496 um2, setup +0.313 ns instead of
  +0.120, and hold into the partitions' data pins +0.235 ns instead of +0.387;
- but the flat skew estimate 0.714 ns at the slow corner, over the limit, because
  the top's earliest registers (1.779 ns) now lie below the partitions' earliest
  (1.841 ns) while the late FIFO leaf stays at 2.485 ns.

The grade therefore needs both: the partition's late FIFO leaf brought in line
with the rest of its tree, so that the latest register is near the mean, and the
top's aim taken from the partitions' output registers, with a finer last step
than a ``buf_4`` and the aim measured again after the SRAM chain. The views carry
no mean, so the partition's flow would hand its output registers' insertion
delay to the top beside them.

For the plan
------------

- The trial was planned through placement and, where it runs in minutes, the
  clock tree. Both levels reach global route in under two minutes, and global
  route is where the trial's margins are read.
- R-12 is the aim more than the lateness against it: the aim is the partitions'
  latest register, 0.21 ns (release 2.0) and 0.32 ns (trial-150, estimate) past
  their mean, and the 54 ps past the aim is the smaller part.
- *Trestle-DDS plan* ("Boundary budgets") leaves about 1.4 ns of a read from an
  SRAM at 135 MHz. At 150 MHz 0.47 ns is left before the early SRAM clock, which
  the FIFO's reads now need.
- The 4.444 ns partition budgets give the partition 33% of the period at 150 MHz
  while the top's side keeps more than 3.8 ns. The partition's reset recovery
  (+0.162 ns) is its tightest port.
- The plan's bound on the insertion delay for ``smp_data`` ("Clocks", about 3.1
  ns) falls to about 2.4 ns at 6.667 ns, and the top's sample registers are at
  2.41 ns.

Not run
-------

Detailed route, fill, the ECO round, extraction, the flat timing check, any
sign-off check on the trial layouts, and the testbench on the trial's netlists.
The testbench runs at 6.667 ns on the RTL only (``make bench``). The views
rest on global-route estimates with extraction's corner scaling (12% more and
less capacitance), so the top's figures and the skew are estimates twice over.
The shift mode is not repaired by the stages and was only timed.
