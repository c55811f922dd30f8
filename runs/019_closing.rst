019 Closing runs, hand-off and release 1.0
==========================================

After the last layout change (5181df5) and the last test change (83806f7),
``make signoff RECORD=1`` ran on a clean clone of 40e20e8 with an empty
``build`` folder, from 05:08 to 05:57. It built both levels from RTL to GDS, ran
one whole sign-off a level, the partition first (ch-14, then top-24), and then the
project's own checks with their failing cases. The same checkout then built the
hand-off views (``make handoff``) and ran the release runs.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dds_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dds_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check reads N/A because the clone stood in ``/tmp``, where no lock
folder stands beside it, so nothing was compared. ``signoff lock`` passes in the
working checkout, and the release runs below ran with the lock beside them. Record is N/A on a recording run by design:
the figures went to ``runs/signoff.csv``. ``runs/signoff_excerpts.rst`` holds each
level's check lines.

Slack by mode and corner, in ns, setup or recovery (whichever is less) and hold,
from each report's figures:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Slow
     - Typical
     - Fast
   * - ``dds_channel``, ``func``
     - +0.227 / +0.287
     - +1.252 / +0.159
     - +1.709 / +0.085
   * - ``dds_channel``, ``shift``
     - +17.670 / +0.287
     - +18.120 / +0.159
     - +18.365 / +0.085
   * - ``dds_top``, ``func``
     - +0.758 / +0.358
     - +2.287 / +0.218
     - +3.093 / +0.129
   * - ``dds_top``, ``shift``
     - +0.605 / +0.358
     - +2.229 / +0.217
     - +3.124 / +0.129

The top's ``shift`` figure at the slow corner is the recovery from ``fab_rst_n``
to the ring's read data registers through the test-mode bypass. Its ``func``
setup path runs from the ring's read data into the phase multiplier. The
partition's worst paths are those of ch-13, whose layout this is again.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, four mode and corner pairs
     - pass; ``smp_clk`` +0.138 setup, +0.109 hold; ``fab_clk`` +0.734, +0.124
   * - sample-clock skew
     - pass; 0.353 ns over 11,092 sample-domain registers, 0.313 ns over the
       partitions' 8,504 (slow, latest late less earliest early)
   * - starting utilization
     - pass; 51.3% and 55.1% against 52% and 54%, 4 points either way
   * - floorplan check
     - pass; placed 53.9% (bound 62%) and 58.3% (bound 60%)
   * - compliance
     - pass; 97 and 134 trunks with no segment below Metal4, no crowded padded
       cell, no Metal5 shape on a reserved track
   * - current density
     - pass; worst 26% of the limit in the partition, 49% at the top
   * - TopMetal2 spacing, clock-pin slew
     - pass
   * - scan shift and four-state reset check on the routed netlists
     - pass at both levels, and each fails its bad cases (4 and 3)
   * - timeline proof and its failing case
     - pass

Every check's failing case failed as it should. ``signoff/pending`` is empty.

Figures
-------

- Top cells: 16,476 synthesized, 19,752 placed, 20,981 routed (20,481 placed and
  22,240 routed in top-19). Record 016 gives the growth table.
- Power 17.9 mW a partition and 102.3 mW in all. IR drop 0.054% in the
  partition and 0.173% at the top (estimate, with the partitions' power as a
  figure).
- Coverage at the top 99.8% of lines and 99.9% of branches, 100% in the
  partition. The three lines left are ``rtl/top/timeline.sv`` 344 to 346.
- Mutants at the top 27 of 30 and 19 of 20 (one proved equivalent in each draw,
  and two set aside as RAM pins while idle). Survivors 15, 29, 31 and 105, as
  record 018 explains. Partition 29 of 30 and 16 of 20.
- Clock skew at the top's port registers 0.087 and 0.088 ns at the slow corner
  (limit 0.5), clock slew 65 ps at most.

Hand-off
--------

``make handoff`` ran in the same checkout after the closing runs, in 32 s. Each
folder's ``MANIFEST`` names the commit, the run and every file with its size and
checksum. The top's folder holds ``dds_top.gds``, ``dds_top.lef`` with
``abstract_check.rpt``, ``dds_top_{slow,typ,fast}.lib``,
``dds_top_{slow,typ,fast}.spef``, ``dds_top.v``, ``dds_top_power.v``,
``dds_top.func.sdc``, ``dds_top.shift.sdc``, ``rules.tcl``, ``rules.masters``,
``compliance.rpt`` and ``scan_chains.rpt``. The partition's holds the same set
for ``dds_channel``.

Not fully proved
----------------

Sign-off's equivalence check passed at both levels, but its notes say that 169
of 7,119 compare points in the partition (the tones' envelope products) and 44
of 12,095 at the top (the phase multiplier's partial products) rest on 20,000
random cycles rather than a proof.

Release runs
------------

The clone then moved beside the lock folder, and ``signoff run --release`` ran
on each level's closing layout (ch-15 and top-25), the partition from 05:58 to 06:14 and the top
from 06:16 to 06:35. The release bars allow nothing open.

.. code-block:: text

   SIGNOFF PASS dds_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dds_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs compared the lock (``PASS lock 2 of 2 items passed``) and the recorded
figures of the closing runs (``PASS record``), so the release runs read the same
layouts and gave the same figures.

Hand-off gaps
-------------

- ``make handoff-readback`` fails on top-24. The views read every port of the
  block within 0.05 ns of its own timing, but the written-back constraints read
  some ``fab_clk`` outputs up to 0.056 ns apart from the project's constraints
  (``scan_out[11]`` in hold), against the 0.02 ns that the target allows. The
  written-back budgets name one reference register for both corners
  (``u_ahb.event0[5]`` for ``fab_clk``), chosen with both loaded, where the
  project's constraints take one a corner, one session each. Why the outputs
  move and the inputs do not was not traced. The integration notes give the
  figures.
- The partition's flow abstract keeps 0.21 um beside the reserved tracks where
  the spacing table asks 0.24 um (900 meetings on 451 tracks). It is read only
  inside the top, whose blockages keep the router off those tracks. The hand-off
  abstracts keep 0.34 um and pass.

CI
--

``.ci/run`` on a clean clone of 6f6b4f7 with an empty home folder, while the
top's release run went on beside it: 11 of 11 steps passed in 16 min 53 s (bench
11 s, its failing spacing copy 1 s, function 223 s, mutants 380 s, then
coverage, the timeline proof and its failing case, the partition's flow through
placement, equivalence, early sign-off and the floorplan check with its failing
cases).
