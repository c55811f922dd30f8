011 Gate-level starts and mutant survivors of the partition
===========================================================

The partition is tested where it stands, in the top testbench, with the rest of
the top as RTL. The partition's whole sign-off run ch-10 failed two checks on
the testbench itself, not on the layout.

Failure
-------

Gate-level simulation failed 14 of 16 items from random starts in ch-10, and the
partition's mutant draw caught 25 of 30 against the 26 needed:

.. code-block:: text

   fail final/test=envelope: fails from seed3: BENCH FAIL 1 failures, after:
   FAIL [5000] electrode bus ready 0 or valid 1 high in reset
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Diagnosis
---------

- The gate-level runs start every register and every testbench variable at
  random. Where the reset signal itself started low, setting it low again made
  no edge, so the top's RTL registers around the partition netlist kept their
  random values until their first clock edge, and the testbench judged them on
  that same edge. On silicon a low reset clears the register at once, so only
  the testbench was wrong.
- The survivors sat in paths that no run reached: the envelope enable of tone 1
  with an envelope playing, a phase load on tone 1 followed by a commit with
  nothing new staged, and the envelope write queue filling to its four entries.

Fix
---

- The common start now drives both resets high and then low after time zero,
  and judges outputs only after each clock's first edge in reset.
- The ``envelope`` run gained an envelope on every tone with the enable bit, a
  repeated commit of unchanged staged values, and 24 table writes held behind a
  waiting commit, so that they reach the write queue one a clock while the
  envelope plays at the highest rate. Every sample is compared with the model.
- On the top's draw, a sample reset with the clocks stopped in mid-stream and a
  power-on reset in ``test_mode`` catch the two survivors of the timeline's
  lost resets that a short run can reach.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - partition gate-level items failing
     - 14 of 16 (ch-10)
     - 0 of 16 (``--only gatesim`` at 22:45)
   * - partition mutants, all and control
     - 25 of 30, 15 of 20
     - 29 of 30, 16 of 20 (``--only mutants`` at 22:45)
   * - top mutants, all and control
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20 (``--only mutants`` at 22:20)
   * - bench time in Verilator, eight runs
     - 6.6 s
     - 8.5 s

Survivors left
--------------

Each changes no output that the specification defines. Two keep the envelope's
clock gate open longer, which changes only power. One repeats a pre-read after
reset that ends before the ring can open. One changes the third pre-read entry,
which only an order-free table write could show. One hides a word in the FIFO's
read path from the idle flag for three clocks, which the top's eight quiet clocks
before a restart cover. At the top, the timeline's time-zero pulse without a
reset can only leave reset in the cycle where a restart would raise it anyway,
and the low half of ``now`` without a reset needs more than 2^24 clocks to show.
