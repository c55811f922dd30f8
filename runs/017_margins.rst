017 Timing margins of ch-13 and top-19
======================================

Both levels pass sign-off, the top with +0.030 ns of hold and the partition
with +0.227 ns of setup. We read what limits each margin and what the next few
tenths of a nanosecond would cost. Nothing in the layout was changed.

Sign-off's own reports of ch-13 and top-19 list five paths per group, and its
tables give one slack per endpoint. For the worst twenty paths of each level,
clock and mode we timed the same layout again in OpenROAD sessions of our own,
on sign-off's database and extracted parasitics, with the committed constraints
and the partition's timing views. These sessions give sign-off's worst figures
to the picosecond (+0.030158 ns hold and +0.620827 ns setup at the top,
+0.085155 and +0.227280 ns in the partition, +0.351668 ns recovery in the
top's ``shift``). The flat timing was repeated as ``make own-flat-timing`` runs
it, on the routed netlists and the flow's parasitics of both levels, in OpenSTA
with twenty paths per group. It gives the +0.033, +0.109 and +0.138 ns of the
check that ``make signoff`` ran.

Figures marked (what-if) come from the same sessions after cells were swapped
(``replace_cell``) or a clock buffer was slowed by an instance derate. Wires
stay as routed and nothing is legalized, so they are estimates. Latencies are
given as the timer uses them, early for launch and late for capture at the fast
corner, with derates included.

Hold
----

The worst twenty hold paths at the fast corner fall into four classes.

.. list-table::
   :header-rows: 1

   * - Timing
     - Worst
     - Classes among the worst 20 (count, worst)
     - Endpoints within 0.1 / 0.2 / 0.3 ns of the worst
   * - top, partitions as views, ``fab_clk``
     - +0.030
     - ring SRAM write data 4 (+0.030), electrode-bus inputs 16 (+0.047)
     - 52 / 3,438 / 6,981 (all groups)
   * - top, partitions as views, ``smp_clk``
     - +0.134
     - scan shift paths 20 (+0.134)
     - 2,410 within 0.1 of +0.134
   * - flat, ``fab_clk``
     - +0.033
     - ring SRAM write data 2 (+0.033), electrode-bus inputs 18 (+0.042)
     - 76 / 1,000 / 1,855
   * - flat, ``smp_clk``
     - +0.109
     - scan shift paths 20 (+0.109), five paths in each partition copy
     - 9,871 / 19,197 / 20,773
   * - partition
     - +0.085
     - partition inputs 19 (+0.085), scan shift 1 (+0.109)
     - 1,081 / 3,510 / 3,940

Over every endpoint of the top the classes stand as follows (sign-off's table
of top-19, ``func``, fast corner). The shift mode gives the same worst paths
(+0.030 ns).

.. list-table::
   :header-rows: 1

   * - Class
     - Worst
     - Within 0.1 / 0.2 / 0.3 ns of +0.030
   * - register to ring SRAM ``A_DIN``
     - +0.030
     - 6 / 57 / 92
   * - ``ebus_in_data`` to the west bus stage
     - +0.047
     - 44 / 179 / 206
   * - scan shift (``SCD``), both clocks
     - +0.115
     - 2 / 3,097 / 3,515
   * - register to register
     - +0.156
     - 0 / 94 / 2,765
   * - register to ring SRAM address
     - +0.163
     - 0 / 4 / 17
   * - top to partition pins
     - +0.216
     - 0 / 7 / 374
   * - synchronizer first stages
     - +0.272
     - 0 / 0 / 2
   * - output ports
     - +0.282
     - 0 / 0 / 10
   * - SRAM control pins, clock-gate enables
     - +0.500, +0.602
     - none

Ring SRAM write data
~~~~~~~~~~~~~~~~~~~~

The worst path runs from an AHB event register into a ring SRAM's write data:

.. code-block:: text

   0.453 ^ u_ahb.event0[26]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   0.571 ^ u_ahb.event0[26]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   0.660 ^ load_slew1179/X (sg13g2_buf_1)
   0.722 ^ hold8821/X (sg13g2_buf_1)
   0.780 ^ load_slew10059/X (sg13g2_buf_2)
   0.781 ^ u_ring.u_sram0.u_macro/A_DIN[26] (RM_IHPSG13_2P_256x32_c2_bm_bist)
         0.781   data arrival time
   0.200 ^ fab_clk_sram/X (sg13g2_buf_16)
   0.343 ^ fab_clk_sram_u_sram0/X (sg13g2_buf_8)
   0.343 ^ u_ring.u_sram0.u_macro/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
   0.393   clock uncertainty
   0.387   clock reconvergence pessimism
   0.751   library hold time (0.364)
         0.030   slack (MET)

The SRAM's hold requirement at ``A_DIN`` is 0.364 ns at the fast corner (0.937
ns at the slow one). The early write clock pays only part of it. Midway between
early and late, ``A_CLK`` of the three ring SRAMs arrives at 0.31 to 0.33 ns and
the event registers at about 0.48 ns, so the offset against the launching
register is 0.150 ns at the fast corner and 0.110 ns after derates. At the slow
corner it is 0.364 ns (``A_CLK`` at 0.651 ns, ``u_ahb.event0[26]`` at 1.015 ns).
Against the fabric mean the branch is 0.54 ns early at the slow corner, as
record 005 planned, but the event registers sit at the fabric tap,
ahead of the mean, and at the fast corner the whole offset shrinks with the
latencies. Hold repair added ``hold8821`` on this path. It aims at 0.1 ns on the
clock tree's and the global routes' estimates, and the extracted wires leave
0.030 ns. The ECO round repairs only below 0.03 ns.

Three fixes at the cause were timed:

- Delay cells on the six write-data paths below +0.13 ns. Each already has a
  ``sg13g2_buf_1`` from hold repair, so a swap for ``sg13g2_dlygate4sd3_1``
  lengthens the path without touching the clocks.
- A later launch. One ``sg13g2_buf_4`` ahead of ``fab_clk_top``, as the sample
  side has ``smp_clk_top_delay1`` to ``5``, delays every free fabric register
  but not the SRAM branch or the bus-stage gates. Modelled as a slower
  ``fab_clk_top`` (+0.048 ns fast, +0.132 ns slow), and with two stages.
- An earlier SRAM clock was not timed. ``fab_clk_sram`` stands at the same tap
  as ``fab_clk_top``, and the 0.11 ns of wire to each SRAM's buffer stays.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-19
     - six delay cells (what-if)
     - one buf_4 on ``fab_clk_top`` (what-if)
     - two buf_4 (what-if)
   * - ``u_ring.u_sram0.u_macro/A_DIN[26]`` hold, fast
     - +0.030
     - +0.232
     - +0.079
     - +0.126
   * - same pin, hold and setup, slow
     - +0.174, +9.124
     - +0.642, +8.568
     - +0.305 (in ``shift``), setup not timed
     - +0.438, +8.860
   * - ``fab_clk`` hold, fast
     - +0.030
     - +0.047 (bus inputs)
     - +0.079
     - +0.126
   * - ``fab_rst_n`` recovery into ``u_ring.fetch_data``, ``shift``, slow
     - +0.352
     - unchanged
     - +0.220
     - +0.087
   * - ``fab_rst_n`` recovery into the east bus stage, ``func``, slow
     - +1.201
     - unchanged
     - not timed
     - +0.937

The clock change lifts both fabric classes at once, because the bus inputs'
hold budget counts from the fabric mean, which moves with the free registers.
It takes the same amount off the ``fab_rst_n`` recovery paths, whose input delay
counts from that mean too, as record 008 warned. The delay cells cost only write
data setup, which has more than 8 ns. The swapped cells are:

.. list-table::
   :header-rows: 1

   * - Cell (sg13g2_buf_1 in top-19)
     - Place (um)
     - Endpoint
     - Hold, fast, before / after (what-if)
   * - ``hold8821``
     - 687.36, 1050.84, ring band
     - ``u_ring.u_sram0.u_macro/A_DIN[26]``
     - +0.030 / +0.232
   * - ``hold8823``
     - 683.52, 1031.94, ring band
     - ``u_ring.u_sram0.u_macro/A_DIN[25]``
     - +0.076 / +0.281
   * - ``hold8828``
     - 669.12, 1054.62, ring band
     - ``u_ring.u_sram0.u_macro/A_DIN[19]``
     - +0.087 / +0.289
   * - ``hold10045``
     - 1390.08, 1058.40
     - ``u_ring.u_sram2.u_macro/A_DIN[0]``
     - +0.090 / +0.296
   * - ``hold8856``
     - 657.60, 1031.94, ring band
     - ``u_ring.u_sram0.u_macro/A_DIN[17]``
     - +0.109 / +0.318
   * - ``hold8864``
     - 624.00, 979.02, ring band
     - ``u_ring.u_sram1.u_macro/A_DIN[23]``
     - +0.110 / +0.310

The next write-data pins (``u_ring.u_sram1.u_macro/A_DIN[16]``,
``u_ring.u_sram0.u_macro/A_DIN[14]``) then stand at +0.14 ns.

Electrode-bus inputs
~~~~~~~~~~~~~~~~~~~~

``ebus_in_data`` has a minimum input delay of 0 from the fabric mean, whose
reference pin ``u_ahb.event0[2]$_DFFE_PN0P_/CLK`` arrives at 0.471 ns. The data
passes a port buffer, an ``a22oi`` and an inverter (0.14 to 0.18 ns) into
``u_ebus_west.skid_data`` and ``out_data``, which sit behind the stage's clock
gate. Their clock comes through ``fab_clk_gates``, ``fab_clk_gate_u_ebus_west``,
``u_ebus_west.u_data_gate.u_cell`` and four tree levels and arrives at 0.657 ns,
0.186 ns after the reference. At the slow corner the gap is 0.449 ns and the slack
+0.227 ns. The skid and output registers need the gate's own tree, more than 64
sinks under the fanout limit of 8, so the gap cannot be taken out of the gated
tree cheaply.

82 of the 96 bits enter through a port buffer named ``input*``. With each of
those swapped for ``sg13g2_dlygate4sd2_1`` (what-if), ``skid_data[64]`` rises from
+0.047 to +0.132 ns, and the worst bus input setup at the slow corner falls
from +3.710 to +3.458 ns. The other 14 bits start on a ``load_slew`` or hold
buffer. With both swaps together (what-if) the fabric hold of the top goes from
+0.030 to +0.115 ns, now on ``u_ebus_west.skid_data[89]$_DFFE_PN0P_/SCD``, a
scan path from the free ``u_ebus_west.out_valid`` into the gated stage. The
top's hold figure would then be set by the sample clock's scan paths at +0.134
ns.

Scan shift paths and partition inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every sample-clock path in the worst twenty goes from a flop's ``Q`` straight to
the next flop's ``SCD`` with no cell between. In the top the capture clock comes
0.08 to 0.12 ns after the launch (``u_snapshot.snap_dispatched[9]`` at 0.801 ns
into ``u_timeline.dispatched[9]`` at 0.918 ns). In each partition the chain runs
from the pin registers ``update_word[54..62]`` at 0.79 ns into
``g_tone[1].u_tone.envelope_high`` and ``amplitude_scaled`` at 0.90 ns. These are
walls of thousands of endpoints, and only a wider hold margin in repair would
move them.

The partition's own +0.085 ns is a budget figure. ``upd_word`` has a minimum
input delay of 0 from the partition's mean (0.562 ns), one input buffer
(0.087 ns) and pin registers clocked at 0.618 ns. In the flat run the same
registers are fed by the top's dispatch registers, and no path across a
partition boundary holds below +0.206 ns (``u_chan3/sample[4]`` into
``smp_data[52]``).

Setup
-----

.. list-table::
   :header-rows: 1

   * - Timing, slow corner
     - Worst
     - Path
     - Cells, data delay
     - Launch, capture clock
     - Within 0.1 / 0.2 / 0.3 ns
   * - top, ``func``
     - +0.621
     - ``u_ring.fetch_data[16]`` to ``u_timeline.u_phase_mult.p02[15]``
     - 28, 5.79 ns
     - 2.066, 1.923 (reconvergence +0.127)
     - 5 / 11 / 22
   * - top, ``shift``, recovery
     - +0.352
     - ``fab_rst_n`` to ``u_ring.fetch_data[23]/RESET_B``, bounded to 10 ns
     - 27, 3.32 ns after 5.0 ns of input delay
     - 1.124 (reference), none
     - 16 / 119 / 242
   * - top, ``shift``, setup
     - +1.256
     - ``fab_rst_n`` to ``u_smp_flush_sync.meta``, bounded to 10 ns
     -
     -
     - 1 / 2 / 2
   * - partition, ``func``
     - +0.227
     - ``u_update_fifo.buffer_read[1]`` to ``u_update_fifo.buffer_count[1]``
     - 27, 6.12 ns
     - 1.484, 1.399
     - 4 / 8 / 12
   * - partition, ``shift``
     - +17.670
     - ``scan_out[0]``
     -
     -
     - 2 / 3 / 4
   * - flat, ``func``, ``smp_clk``
     - +0.138
     - the partition's path, in all four copies
     - 27, 6.21 ns
     - 2.085, 1.944
     - 20 / 32 / 48
   * - flat, ``func``, ``fab_clk``
     - +1.095
     - AHB inputs into ``u_ahb.hrdata``
     -
     -
     -
   * - flat, ``shift``
     - +0.357
     - the top's ``fab_rst_n`` recovery path
     -
     -
     -

The flat run reads the partition's path 0.089 ns worse than its sign-off,
because it uses the flow's own extraction. The top's own worst path reads
+0.529 ns there, and no path across a partition boundary comes within 0.74 ns.

Top
~~~

The five endpoints within 0.1 ns are the ring's read data into the phase
multiplier's digit products and ``mismatch_seen``, and the prefetch queue's
``read_select[3]`` into ``upd_word`` (38 cells). The read data registers stand in
front of ``RING0`` and ``RING1`` at the west end, and the multiplier at the
centre of the spine. On the worst path two ``sg13g2_buf_2`` drive the long nets,
``load_slew1370`` (192 fF, 0.560 ns, ring band, 462.24, 933.66) and
``rebuffer9500`` (114 fF, 0.666 ns, at 832.32, 937.44). Within 0.3 ns come eight
``smp_data`` outputs (+0.834 to +0.92 ns), which leave their registers 2.10 ns
after the pin's edge, because the top's tree is delayed to the partitions'
insertion delay.

Sizing eight cells on these paths (what-if: ``load_slew1370``, ``rebuffer9500``
and ``load_slew1496`` to ``sg13g2_buf_8``, ``rebuffer6016``, ``rebuffer3996``
and ``rebuffer6436`` to ``sg13g2_inv_4``, ``fanout2277`` to ``sg13g2_buf_4``,
``remap5493`` to ``sg13g2_nand4_2``) takes the top from +0.621 to +0.745 ns.
``read_select[3]`` into ``upd_word[28]`` then binds, then ``p02[15]`` (+0.786)
and ``p20[14]`` (+0.866). The select path's 38 levels need a change of logic, for
example the select decoded a cycle earlier, and the outputs need the
``smp_data`` registers clocked earlier than the rest of the top's tree, which
their hold from the partitions would have to allow. Neither was timed.

The ``shift`` recovery path carries ``fab_rst_n`` from the north pin through the
test-mode mux ``_15167_`` to the 96 read data registers in the west band, through
24 ``sg13g2_buf_16`` in series. It already takes any fabric latency that is
added, as the table above shows.

Partition
~~~~~~~~~

The four endpoints within 0.1 ns all start at the prefetch buffer's read index
``u_update_fifo.buffer_read[1]``. On the worst path ``_21856_`` (``sg13g2_or2_1``,
69 fF, 0.463 ns) and ``load_slew3478`` (``sg13g2_buf_2``, 241 fF, 0.606 ns, with
0.77 ns of slew into the next gate) are the weak stages. Sizing five cells
(what-if: ``_21856_`` to ``sg13g2_or2_2``, ``load_slew3478`` to ``sg13g2_buf_8``,
``_21857_`` to ``sg13g2_inv_2``, ``_21902_`` to ``sg13g2_inv_4``, ``_23710_`` to
``sg13g2_nand2b_2``) takes the partition from +0.227 to +0.347 ns.
``buffer_count[1]`` rises to +0.438 and ``stage_offset[0]`` to +0.532 ns. Then the
tone multiplier binds (``g_tone[1].u_tone.amplitude_final[9]`` into
``u_amp_mult.partial_high[23]``, 33 cells, +0.347 ns), and after it the ``rst_n``
recovery into the FIFO buffer and staged registers (+0.407 ns). A further tenth
would need the multiplier's stage boundary moved or its array sized, and the
reset tree shortened.

Not checked
-----------

- The what-if figures are the timer's, with the routed wires unchanged. The
  delay cells are wider than ``sg13g2_buf_1``, and five of them must fit in the
  ring band.
- The clock what-if slows ``fab_clk_top`` by an instance derate. The reference
  pins of the mean-arrival budgets were not chosen again, so the bus input gains
  are a little high. The port register spread was not checked.
- Only the slow and fast corners were read. Hold at the slow corner and setup at
  the fast corner are given where they bear on a fix.
- The partition views in the top sessions are those written at 04:20 from the
  ch-13 layout, whose DEF matched sign-off's byte for byte.
- The top rebuilt at 04:32, with the flow changes made since top-19, is a
  different layout. Its final report reads +0.572 ns setup and +0.103 ns hold,
  and a reading of its netlist and the flow's parasitics, with the partition as
  its view, puts the electrode-bus inputs first in ``fab_clk`` hold (+0.10 ns) with no SRAM write data among the
  worst eight. The cell names above (``hold*``, ``load_slew*``, ``rebuffer*``)
  belong to top-19 and ch-13.

Fixes made
----------

Two fixes went into the flow, each at the cause of a class above. Neither uses
the what-if cells by name, since the layout was rebuilt with the area changes of
record 016.

- Electrode-bus inputs (61ef93f). The bus's input port buffers are delay cells
  (``sg13g2_dlygate4sd2_1``), kept from sizing, so that the short data path meets
  the late, gated capture clock. This is the what-if of class 2 made in the flow.
- Ring SRAM write data (5181df5). Rather than six delay cells in place of hold
  buffers, the write clocks now lead the fabric registers by 0.7 ns at the slow
  corner rather than 0.5 ns. The write paths have about 9 ns of setup to spare,
  so the lead costs nothing there. It adds 0.22 ns of fabric latency, which the
  shift recovery from ``fab_rst_n`` pays, as class 1's clock alternative
  foresaw, but that path had come up to +0.785 ns with the area changes.

Sign-off ``--only slack,electrical`` runs on the top, each on a rebuilt layout,
func mode unless stated:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup
     - Hold (fast)
     - Worst hold path
     - Recovery, ``shift``
   * - top-19 (fec790f), whole run
     - +0.621
     - +0.030
     - ``u_ahb.event0[26]`` to ``u_ring.u_sram0`` ``A_DIN[26]``
     - +0.352
   * - area changes, setup aim 0.3 (e59f8f2)
     - +0.584
     - +0.105
     - ``ebus_in_data[21]`` to ``u_ebus_west.skid_data[21]``
     - +0.761
   * - bus input delay cells (61ef93f)
     - +0.792
     - +0.137
     - ``ebus_in_data[12]`` to ``u_ebus_west.skid_data[12]``
     - +1.188
   * - STATUS level fix in the RTL (08a8251)
     - +0.515
     - +0.109
     - ``u_ahb.event1[20]`` to ``u_ring.u_sram1`` ``A_DIN[20]``
     - +0.785
   * - write clock lead 0.7 ns (5181df5)
     - +0.758
     - +0.129
     - ``u_snapshot.snap_dispatched[6]`` to ``[8]`` ``SCD`` (a scan wall)
     - +0.605

Setup moves by up to 0.28 ns from one rebuild to the next with no change on its
path, because each rebuild places and repairs anew. The flat timing of the last
layout (``make own-flat-timing``) reads ``smp_clk`` +0.138 setup and +0.109
hold, both the partition's own paths as above, and ``fab_clk`` +0.734 and
+0.124. The top's hold now sits on the scan walls of class 3, which only a wider
hold margin in repair would move. The setup paths named above bind as before:
ring read data into the phase multiplier at the top, the prefetch buffer's read
index in the partition.
