004 First slack run of the partition and the extraction correlation
===================================================================

Run ch-05 was the first partition built through clock tree, routing, fill, an
ECO round and GDS (flow of 932006e). The flow's own extracted timing showed
+0.265 ns of setup slack at the slow corner. Sign-off slack on the same final
DEF missed:

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 19 s
           fail setup/func/slow_1p08V_125C: -0.11299 ns (at least 0),
           u_update_fifo.buffer_read[0]$_DFFE_PN0P_/Q to u_update_apply.commit[0]$_DFF_PN0_/D;
           2 of 4381 endpoints miss, by 0.1142 ns in all
   figures: period_ns=7.407 setup_slack_ns=-0.11299 hold_slack_ns=0.097033

Diagnosis
---------

The path is the FIFO's read buffer into the commit decision of
``u_update_apply``, about 20 cells of logic. The difference lay in extraction,
not in the path. The flow extracted with the platform's pattern rules and 2 ohm
vias. Sign-off extracts with the kit's IHP pattern rules, the kit's
via resistances (Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm) and
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner.

Timed with the kit's rules on the same layout, the flow reads the path as a miss
too:

.. code-block:: text

      0.80    7.57 ^ _22455_/Y (sg13g2_a21oi_2)
      0.54    8.11 ^ _22456_/Y (sg13g2_nor2b_1)
      0.00    8.11 ^ u_update_apply.commit[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)
              8.11   data arrival time
     -0.40    7.91   library setup time
             -0.20   slack (VIOLATED)

Slew was a second cause. With the kit's parasitics 202 pins were over 1.0 ns,
and the worst path carried 1.24 ns on a flop output.

Fix
---

Commit 6fe06d6 made the flow time the partition as sign-off does:

- extraction per corner with the kit's rules, writing one SPEF per corner with
  the capacitance scale in its unit line
- the kit's via resistances in the estimates before routing
- slew repair in layout held to 1.0 ns
- the ECO stage repairing on those parasitics

After the fix the flow read -0.195 ns on the layout of ch-05 where sign-off read
-0.113 ns, so the flow is now about 0.08 ns pessimistic, which is the safe side.

.. list-table::
   :header-rows: 1

   * - Figure
     - ch-05 (932006e)
     - ch-06 (6fe06d6)
     - ch-08 (f397489)
   * - sign-off setup WNS, func, slow
     - -0.113 ns
     - +0.123 ns
     - +0.176 ns
   * - sign-off setup TNS
     - -0.114 ns (2 endpoints)
     - 0
     - 0
   * - sign-off hold WNS, func, fast
     - +0.097 ns
     - +0.086 ns
     - +0.075 ns
   * - flow setup WNS, slow
     - +0.265 ns (old extraction)
     - not recorded
     - +0.070 ns (final of 21:00)

The same commit moved every signal pin onto the south edge and left the reserved
Metal5 tracks open in the abstract, both for the top.

Not checked
-----------

- Electrical failed in ch-05 to ch-08 only on its pending row, which the sign-off
  requires to be removed once nothing fails under it.
- The flow's remaining pessimism (0.08 to 0.11 ns) was measured on these
  layouts only.
- The flat timing of the whole block later found the same path family as the
  worst ``smp_clk`` path (``u_update_fifo.buffer_read[1]`` to
  ``u_update_apply.stage_data[36]``) at +0.070 ns with the flow's extraction.
