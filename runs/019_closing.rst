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

``make handoff`` ran in the same checkout after the closing runs, and again once
the checkout was brought to eb8ff2f, whose hand-off writes the constraints a
mode and corner (see below). The second build, over the same routed databases,
is the hand-off of release 1.0; ``make handoff-readback``, ``make
handoff-check-abstract`` and ``make test-handoff`` passed on it. Its manifests,
with each file's size and SHA-256 and the script or file that made it:

.. code-block:: text

   # level	dds_channel
   # commit	eb8ff2f44c88178b28adf4436c7a9c33c96280ee
   # run	ch-14
   # routed database	build/dds_channel/final/dds_channel.odb	2026-12-26 05:08:58 UTC	f3c9d813e33731f7970a64b1adcc5f4271edb14c2a220121102187c981c2edb2
   # written	2026-12-26 06:43:02 UTC
   file	bytes	sha256	made by
   dds_channel.gds	21204012	e354837251a1f9cab422682825bcb30ce66389f7a5daa0b8185cb72380bbd8a3	build/dds_channel/final/dds_channel.gds
   dds_channel.lef	84172	5420a5ccd3c8fd5d578be4b1d5c7c39b138e6c5af6c68a6e576bdffff2559abd	flow/handoff/abstract.tcl
   abstract_check.rpt	841	d7dc1328272d344bcff3dc0b45ed3b524b0e058c244f1a8bdd5d589104b82b68	scripts/check_abstract.py
   dds_channel_slow.lib	407299	8697d537f125050f36362e5caec656aa81356f866020ef837b3feba6c80612b4	flow/handoff/liberty.tcl
   dds_channel_slow.spef	17961241	97f9e9734c11d46ff956622255e4a3ed7583d9bc850c3c832e4d6df18063fc85	flow/handoff/spef.tcl
   dds_channel_typ.lib	410045	6a797c6b0bdbb9e544526eff35c20fd51d4b9fb00f748c3783f2706cf6fbc902	flow/handoff/liberty.tcl
   dds_channel_typ.spef	17961238	2eaaf2bb90f7dc47f16fade168e2e589b0f238d6bd5c659e048e5731700f2335	flow/handoff/spef.tcl
   dds_channel_fast.lib	416964	e83af6cff9458fa1cce4050ce76ec2ae0f2eab3a2e8fc2ca9d5807d9dd04c2b1	flow/handoff/liberty.tcl
   dds_channel_fast.spef	17961241	77cc757ea339b3442aac69cc6db6466f5161631b13528f3524545a2e1528b67e	flow/handoff/spef.tcl
   dds_channel.v	2163239	7c17d56fc5b09e09b5162e092602135bacb5f8f25169de9211a8189fc7700480	flow/handoff/netlist.tcl
   dds_channel_power.v	2676908	3a2ee157dd410bb32f9ae2bdacdb883018ff09bc827dbf610c37c0501123e728	flow/handoff/netlist.tcl
   dds_channel.func_slow.sdc	58446	5c6e0c6637cd2599dcef94acf0df64572c99a865944705246947075fcc34fd81	flow/handoff/sdc.tcl
   dds_channel.func_typ.sdc	57962	51dfb57a79624d74c386126e5edb53f57e22d4b1228d2c661ccb848f9cc48a42	flow/handoff/sdc.tcl
   dds_channel.func_fast.sdc	54816	7af50647c4b3a73ee378d5303622be824123a03f1745f9957d5f6cba33db3d9e	flow/handoff/sdc.tcl
   dds_channel.shift_slow.sdc	58451	52474046d703e451c03fd523554502f391c90adb668ca9fdc1b10feacb53f4e2	flow/handoff/sdc.tcl
   dds_channel.shift_typ.sdc	57967	81e38a39682e95148c11d693f8ac8b1a441b3e2f9f9592479ef254bfbd238bd4	flow/handoff/sdc.tcl
   dds_channel.shift_fast.sdc	54821	4d7134f8879b23ff2631b37552d0af65e3963145d91c789f194ff8003ce0851f	flow/handoff/sdc.tcl
   rules.tcl	1325	8f8743764db7be7b6e838d1ddc6a6a788056e49a95c276b248d3bb08aecfb834	build/dds_channel/rules/rules.tcl
   rules.masters	282	0d4d7e58828b708f5c57ff46cb10cb100a02457bcc421f531da0da5839cc4424	build/dds_channel/rules/rules.masters
   compliance.rpt	985	06bde685cb549be48a8211b611ee9239d6d97f5faf8ff80ffdcb18c0f4023d2a	scripts/compliance.tcl
   scan_chains.rpt	108071	42a69f339e1b7cba4e8efdf8085ebe314b20806375fc486fac9f36e321fcec2a	scripts/scan_list.py

   # level	dds_top
   # commit	eb8ff2f44c88178b28adf4436c7a9c33c96280ee
   # run	top-24
   # routed database	build/dds_top/final/dds_top.odb	2026-12-26 05:09:26 UTC	fb9afa4e257f4300406672d6022cbde08429659975402afb451324169acf047a
   # written	2026-12-26 06:43:22 UTC
   file	bytes	sha256	made by
   dds_top.gds	48484996	3516c58241fa4b839039b56cb7147729bb09b8154ad003bbbe89866be351b184	build/dds_top/final/dds_top.gds
   dds_top.lef	312407	85b1989f7536d13c613bd4c049465e7ea5f6d74ff36394719b5af0229de2d480	flow/handoff/abstract.tcl
   abstract_check.rpt	882	f36b519b7d523145e72a46415845bb5cafa62fdc2ec4f5837b75b2b2f12867cf	scripts/check_abstract.py
   dds_top_slow.lib	1188024	2d23a1f78e7589217ba7fd138f3641cb6d842b6ad18f2dab4a78cd960cbbd12f	flow/handoff/liberty.tcl
   dds_top_slow.spef	23023638	5cd0c6db1f0018658f7ecc818a93de6e2c2e1dd853938843ca46d4050e7f1d74	flow/handoff/spef.tcl
   dds_top_typ.lib	1201866	590a10837219c6eba797db3ea6471c3278121134955c71bd22c3d076cc0da06f	flow/handoff/liberty.tcl
   dds_top_typ.spef	23023635	73d9ae3b4a3e80f63cb8b2c06897d12f6757dbe447fc84b9de0a33660639d327	flow/handoff/spef.tcl
   dds_top_fast.lib	1218937	72506f913b09d7941472f4a0d313506e0c6f474fbc712350149cd0a103e4fb1c	flow/handoff/liberty.tcl
   dds_top_fast.spef	23023638	c1e6743d5132edb5d2084cb48aadad795a43e887ef0dcc584d8fcf2e4ff7e3cb	flow/handoff/spef.tcl
   dds_top.v	2923704	442cab6d169caa75d1c39a38ee7bebae9ea45ac5e0dd1721f0b7dc121f22c3ce	flow/handoff/netlist.tcl
   dds_top_power.v	3553473	113f600cdf74f44581a772a7592d5544c2354c107e298aecd178557cc72339b5	flow/handoff/netlist.tcl
   dds_top.func_slow.sdc	197450	1f6e53722366065c37725aed769aea7d81c6fce37bb5d41f062523baf978c3a1	flow/handoff/sdc.tcl
   dds_top.func_typ.sdc	194754	55de8137a500ee76ada9a27a0233cc4555b98efe3e55bbb451299fb1d8fa7d0c	flow/handoff/sdc.tcl
   dds_top.func_fast.sdc	194650	b46f5825df656222af4569d3fe99a598f0e5ac5c1e836db114aa8782a1f6103f	flow/handoff/sdc.tcl
   dds_top.shift_slow.sdc	207225	ca762062201bf63ebfaff53ee181ae1be02de2a73387cc839fa27b0008c5ea4d	flow/handoff/sdc.tcl
   dds_top.shift_typ.sdc	203359	7b5f681b0329e92079172e55b7a83752cf3f4a0c1385f071fdd1a3fbc6a2ddd1	flow/handoff/sdc.tcl
   dds_top.shift_fast.sdc	204815	3dba29dd1c04cd32a916ae4c430673e12a1682e6e5ce2956eb82cddb95799d73	flow/handoff/sdc.tcl
   rules.tcl	1325	8f8743764db7be7b6e838d1ddc6a6a788056e49a95c276b248d3bb08aecfb834	build/dds_top/rules/rules.tcl
   rules.masters	282	0d4d7e58828b708f5c57ff46cb10cb100a02457bcc421f531da0da5839cc4424	build/dds_top/rules/rules.masters
   compliance.rpt	1561	170a825b66417b34096acd6a56160185eeeba1b8cd3a5dc78bae4270778e1c97	scripts/compliance.tcl
   scan_chains.rpt	164638	69cc015d008f62abdf37c49b52d686cf87f4bb27c6db24e4e942d5236e91f7bc	scripts/scan_list.py

Compliance reports of the routed databases, summary lines:

.. code-block:: text

   dds_channel
   trunk nets 97, leaf nets 372
   trunk wire on Metal2: 305.38 um
   trunk wire on Metal3: 450.04 um
   trunk wire on Metal4: 9823.78 um
   trunk wire on Metal5: 12577.70 um
   trunks into block clock pins: 0
   padded instances 4359, without a free site on a side: 0
   Metal5 shapes judged: 15153 (partition copies: 0)
   shapes on a reserved track: 0
   shapes within spacing of a reserved track: 0
   PASS
   dds_top
   trunk nets 134, leaf nets 496
   trunk wire on Metal2: 434.62 um
   trunk wire on Metal3: 459.17 um
   trunk wire on Metal4: 15281.84 um
   trunk wire on Metal5: 17535.96 um
   trunks into block clock pins: 4
   padded instances 7351, without a free site on a side: 0
   Metal5 shapes judged: 79189 (partition copies: 4)
   shapes on a reserved track: 0
   shapes within spacing of a reserved track: 0
   PASS

The Metal2 and Metal3 trunk wire is pin access within 1 um of a pin, which the
rule allows. The abstract checks read ``PASS abstract dds_channel: 451 reserved
tracks with 0 meetings`` and ``PASS abstract dds_top: 1180 reserved tracks with 0
meetings``.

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

- ``make handoff-readback`` first failed on top-24. The views read every port
  of the block within 0.05 ns of its own timing, but the constraints, then
  written back once a mode from a session with both corners loaded, read some
  ``fab_clk`` outputs up to 0.056 ns apart from the project's constraints
  (``scan_out[11]`` in hold), against the 0.02 ns that the target allows. Their
  budgets named ``u_ahb.event0[5]`` for ``fab_clk``, chosen with both corners
  loaded, where the project's constraints, timed a corner a session as sign-off
  times them, took ``u_snapshot.mirror_mismatch[12]`` (slow) and
  ``u_ebus_west.skid_data[92]`` (fast) in the read-back's own sessions. The hand-off now writes a copy a mode
  and corner from a session of that corner alone (c69b69b). Rebuilt in the same
  checkout with that change, every port agrees within 1 ps, ``make
  handoff-readback`` and ``make test-handoff`` pass, and the twelve copies read
  without the sign-off install. The hand-off views and manifests below come from
  the checkout brought to that commit, over the same routed databases.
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
