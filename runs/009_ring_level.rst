009 Ring level that left out prefetched events
==============================================

The host writes events into the 256-entry ring on the fabric clock, and the
timeline reads them on the sample clock into a six-entry prefetch queue ahead of
dispatch. STATUS reports the ring level (0 to 256) and a full flag, and a push
into a full ring must get ERROR and be counted as refused.

Failure
-------

The top testbench found the fault in its reset and AHB runs. It pushes events
whose times lie past 2^24 and 2^32 clocks ahead, so that none is ever due, waits
for a fresh status snapshot and reads STATUS. The level came out short by the
events in the prefetch queue: 1 push read 0, 37 read 31, 255 read 249, and 256
read 251 with the full flag low. A 257th push got OKAY. The whole sign-off run
of the top that started at 20:17 (top-08) shows it in four of the eight bench
runs:

.. code-block:: text

   OPEN  bench        8 of 12 items passed, 829 s
           fail run/test=fab_reset: BENCH FAIL 5 failures, after: FAIL [46170000]
           before fab_rst_n with 1: ring level: read 0, expected 1
           fail run/test=reset_mix: BENCH FAIL 1 failures, after: FAIL [23330000]
           before both resets: ring level: read 31, expected 37
           fail run/test=ahb: BENCH FAIL 4 failures, after: FAIL [16610000]
           push 0 (op4@140737488355328, channel 0): response  OKAY, expected ERROR

Diagnosis
---------

``DISPATCHED`` did not move and no sample changed, so the missing events sat in
the prefetch queue, not in a channel. The read pointer that crosses to the
fabric side was the fetch pointer, which advances when the timeline takes an
entry into its queue. The fabric side therefore freed a slot as soon as an
event was prefetched.

The specification's reading stands: an accepted event that has not been
dispatched is in the ring as the host sees it, and the prefetch queue holds only
copies. An event leaves the ring when it is dispatched, or when a RESTART
empties the ring.

Fix
---

Commit 6eb6573 adds a release pointer in ``event_ring`` that advances when the
timeline pops an event from the head of its queue. Its Gray code crosses to the
fabric side in place of the fetch pointer, so level, full flag and the push
limit all count the prefetched events. The specification needed no change.

.. list-table::
   :header-rows: 1

   * - Bench case, events pushed
     - Before (RTL of 9a1e44e)
     - After (RTL of 6eb6573)
   * - 1
     - level 0
     - level 1
   * - 37
     - level 31
     - level 37
   * - 256
     - level 251, full flag 0
     - level 256, full flag 1
   * - 257th push
     - OKAY
     - ERROR, counted as refused
   * - bench runs passing, top level
     - 4 of 8 (top-08)
     - 8 of 8 (21:10), 8 of 8 in top-12

With the fix in, every bench run passes at both levels at 21:10, and the top's
goals pass at 21:14 with 1,000 dispatches per 1,000 clocks and an event latency
of 12 clocks.
The routed top of bc36455 (top-09) carries the fixed RTL.

Not checked
-----------

- top-08 had been started on a netlist from before the fix while the RTL moved
  under it, so its RTL comparison found 9 registers that differ and 10 RTL
  registers (``u_ring.release_ptr``, ``release_entry``) with no partner. The
  routed top of bc36455 settles this, and top-12 passes the comparison.
