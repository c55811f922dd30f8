# Trestle-DDS

Trestle-DDS is the RF sequencing core of a trapped-ion control chip, built from RTL to GDS in IHP SG13G2. A host on the AHB-Lite fabric pushes timestamped events into a 256-entry ring. A timeline on the 135 MHz sample clock hands each event to one of four channel partitions ahead of its time, and each channel applies it on its exact cycle. Every channel sums two phase-coherent tones, each with a 32-bit accumulator, a quarter-wave sine table with linear correction, an amplitude multiply and an interpolated pulse envelope, into one 16-bit sample per clock for an external DAC. The block also carries the neighbouring electrode-waveform block's 96-bit bus across the die.

The design has two levels: the channel partition `dds_channel`, hardened once and placed four times, and the top `dds_top` with the AHB slave, the ring, the timeline and the bus slices. It holds 15 SRAMs.

<img src="runs/dds_top_routed.png" alt="Routed top level: four channel partitions about the horizontal spine" width="420">

## Targets and results

Figures come from the closing sign-off runs ch-14 and top-24, made by `make signoff RECORD=1` on a clean checkout of 40e20e8, whose layouts are those of the flow at 5181df5. Their records are in [runs/runs.rst](runs/runs.rst) and [runs/019_closing.rst](runs/019_closing.rst). Release 1.1's recorded runs ch-16 and top-26 rebuilt the same layouts and gave the same figures; the ECO's figures stand under Release 1.1. Slack is in ns, setup at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with extracted parasitics and 5% OCV.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock, setup (partition) | 135 MHz, slack >= 0 | +0.227 in `func`, +17.79 in `shift` | ch-14 |
| Hold (partition) | slack >= 0 | +0.085 | ch-14 |
| Both clocks, setup (top, partitions as views) | 135 MHz and 100 MHz | +0.758 in `func`, +1.382 in `shift`; recovery +0.605 in `shift` | top-24 |
| Hold (top) | slack >= 0 | +0.129 | top-24 |
| Flat timing across the hierarchy | slack >= 0 | `smp_clk` setup +0.138, hold +0.109; `fab_clk` +0.734, +0.124 (own check) | ch-14 and top-24 |
| Latency, event time to sample at the pins | at most 16, equal on all channels | 12 on every channel and kind of commit | bench `workload`, `restart` |
| Dispatch rate in a due burst | 1000 per 1000 sample clocks | 1000 | bench `workload` |
| Sample-clock skew across the partitions | at most 0.7 ns | 0.353 ns over every sample-domain register, 0.313 ns over the partitions' registers (own check) | top-24 |
| Static IR drop | 1.5% per level | 0.054% (partition), 0.173% (top, with the partitions' power as a figure, estimate) | ch-14, top-24 |
| Current density | the kit's DC limits | worst 26% (partition) and 49% (top) of the limit (own check) | ch-14, top-24 |
| Power (workload, typical corner) | none | 17.9 mW a partition, 102.3 mW in all | ch-14, top-24 |
| DRC, LVS, antennas, router | clean | 0 markers, clean, 0, 0 at both levels | ch-14, top-24 |
| Mask-set rules | trunks on Metal4 and Metal5, padding, every fourth Metal5 track free | compliant at both levels (own check) | ch-14, top-24 |
| Cells (partition, placed, no fill) | about 16,000 | 16,340 at the first placement, 17,115 routed | ch-01, ch-14 |
| Cells (top's own, placed, no fill) | about 12,000 | 16,476 synthesized, 19,752 placed, 20,981 routed | top-24 |
| Utilization at the start | 52% partition, 54% top logic | 51.3% and 55.1% (own check) | ch-14, top-24 |
| Utilization placed | at most 62% and 60% (plan) | 53.9% and 58.3% (floorplan check) | ch-14, top-24 |
| Coverage | 90% of lines and branches | 99.8% and 99.9% at the top, 100% in the partition | top-24, ch-14 |
| Mutants | 85% of all and 70% of control mutants | top 27 of 30 and 19 of 20, partition 29 of 30 and 16 of 20 | top-24, ch-14 |

## What is closed and what is open

Both levels and release 1.1's ECO give SIGNOFF PASS, every project check that `make signoff` and `make test-handoff` run passes and fails its bad input, and `signoff/pending` is empty. Every routed netlist is proved equal to its RTL by the equivalence checker, with nothing left to random simulation (DR-32). The closure work recovered the top's area at its causes (shared SRAM tie cells, reset and `scan_en` trees built in full groups, area given back after placement), lifted the top's hold margin from +0.030 to +0.129 ns, fixed the ring level that `STATUS` showed while the ring was closed, and moved the bench and the checks onto the team's tools ([runs/016_top_area.rst](runs/016_top_area.rst), [runs/017_margins.rst](runs/017_margins.rst), [runs/018_tests.rst](runs/018_tests.rst), DR-21 to DR-31 in [doc/design_review.rst](doc/design_review.rst)). The plan now holds the placed layout to a bound of its own, from the placer's density, and leaves the specification's starting figure to the starting-utilization check.

Known weaknesses, listed in the records:

- Four top mutants survive. Three are equivalent (two envelope clock-gate enables, `time_zero` without reset), and the fourth, a read-pointer synchronizer without reset, differs only while the ring is closed, where `STATUS` now reads 0. The partition's control draw is 16 of 20.
- The bench's internal probes run in `make bench` and CI but not in sign-off's bench or its mutants.
- With `LEAD` at 16 the spacing rule is checked behind up to 9 table writes. Longer runs of writes are checked with a large `LEAD` only.
- The `restart` run checks a few more sample clocks in the simulator than in Verilator, with the same verdict. It is no race: the two simulators draw different random streams from one seed, and with the run's reset delays fixed both count the same clocks (DR-34).
- The top's IR drop and power count each partition's power as a figure, so they are estimates.
- Release 1.1's ECO takes most of the fabric clock's setup margin: +0.114 ns against release 1.0's +0.758, on the AHB address through the old decode into the new read mux.
- The mutant draw holds no mutant of release 1.1's new logic. The 21 hand mutants of record 020 are all caught by `ring_low`, in the simulator, outside sign-off.

The block holds 89,441 routed cells, 20,981 at the top and 17,115 in each partition, or 71,612 without buffers and tie cells by sign-off's count, against about 76,000 in the estimate. The top's own logic is over its estimate of 12,000 cells and each partition a little over its 16,000, as the plan explains.

## Release 1.0

Release 1.0 is the design at 40e20e8, whose RTL and flow are those of 5181df5. On a clean checkout of that commit, `make signoff RECORD=1` gave the closing runs ch-14 and top-24, `make handoff` built the hand-off views of both layouts, and `signoff run --release` passed at both levels with the lock compared:

```
SIGNOFF PASS dds_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS dds_top: 31 passed; not applicable: frozen, rebuilt, faults
```

The same checkout, brought to eb8ff2f, rebuilt the hand-off views over the same layouts with the constraints written a mode and corner, and every hand-off check passed on them ([runs/019_closing.rst](runs/019_closing.rst) gives the manifests).

Both levels are signed off at their targets, with nothing pending. What stays open is listed above and in the integration notes: the known weaknesses of the tests, and one gap inside the build, the partition's flow abstract, which keeps 0.21 um beside the reserved tracks where the hand-off abstract keeps 0.34 um and which only the top's own flow reads.

The hand-off views stand in `build/handoff/dds_channel` and `build/handoff/dds_top` after `make handoff`:

| View | Files |
|---|---|
| layout | `LEVEL.gds`, the top with the partitions and SRAMs merged in |
| abstract | `LEVEL.lef`, Metal1 to Metal5 closed but for the reserved Metal5 tracks, and `abstract_check.rpt` |
| timing views | `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib` |
| parasitics | `LEVEL_slow.spef`, `LEVEL_typ.spef`, `LEVEL_fast.spef` |
| netlists | `LEVEL.v`, and `LEVEL_power.v` with supply connections |
| constraints | `LEVEL.func_CORNER.sdc` and `LEVEL.shift_CORNER.sdc` for `slow`, `typ` and `fast`, standing alone |
| rules and compliance | `rules.tcl`, `rules.masters`, `compliance.rpt` |
| scan | `scan_chains.rpt` |
| manifest | `MANIFEST`, with size, checksum, commit and run of every file |

`make handoff-check-abstract`, `make handoff-readback` and `make test-handoff` check the views, and [doc/integration.rst](doc/integration.rst) gives what chip integration needs.

## Release 1.1

Release 1.1 adds the `RING_LOW` register at 0x18, which sets the ring level below which ring low is raised (64 until written), and `ID` reads 0x0DD5_0101. The change was taken as an ECO on the routed top of release 1.0: `eco/rtl.patch` and `eco/tb.patch` are applied to a copy of the released sources, and a scripted stage (`mk/eco_flow.mk`, `flow/eco/`) synthesizes the patched RTL, takes the 41 changed registers' cones and 9 new flops into release 1.0's routed database, removes the dead gates, places the new cells with every start cell locked, stitches the new flops into a fabric-clock chain, repairs, routes, fills and extracts. The partition, its placements, the pins and the outline are release 1.0's, and release 1.0 still builds and signs off beside it from the unchanged `rtl/`. [runs/021_eco_flow.rst](runs/021_eco_flow.rst) records the ECO and [runs/023_release_1_1.rst](runs/023_release_1_1.rst) the release.

Release 1.1's figures come from a clean checkout of 9cb2170, whose RTL, patches, flow and layouts the release commit carries unchanged; the commits after it add the ECO's picture, the records and the documents. On that checkout, `make signoff RECORD=1` built both levels and the ECO and gave SIGNOFF PASS at both levels and on the ECO (ch-16, top-26, eco-04) with every project check passing, `make handoff` built both releases' views, and `signoff run --release` gave:

```
SIGNOFF PASS dds_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS dds_top: 31 passed; not applicable: frozen, rebuilt, faults
SIGNOFF PASS dds_top_eco: 32 passed; not applicable: rebuilt, faults
```

The ECO's own targets, against the run eco-04. They were set before its first whole run and are derived in record 021 from the patch's size before layout, but a frozen check during the flow work (eco-03) had already measured the figures, so they were not set blind:

| ECO target | Bound | Measured |
|---|---|---|
| cells added | at most 400 | 348 |
| cells removed | at most 300 | 244 |
| cells resized | at most 41 | 9 |
| cells moved (release 1.0's cells) | none | 0 |
| nets rerouted | at most 1,600 | 1,332 |
| pins, pin order, outline, ports, clock tree cells | unchanged | unchanged (`[frozen]`) |
| setup, `func`, slow | slack >= 0 | +0.114 (release 1.0: +0.758) |
| hold, fast | slack >= 0 | +0.129 (release 1.0: +0.129) |
| `shift` recovery, slow | slack >= 0 | +0.562 (release 1.0: +0.605) |
| equivalence of the routed netlist with the patched RTL | proved | 1,415 of 1,415 compare points proved (`equiv-eco-top`) |

`.ci/run` passed on a clean clone of 009f73e, the last commit before the release commit, in 16 min 1 s (13 of 13 steps). What stays open is listed above: the fabric clock's thinner setup margin after the ECO, the new logic's absence from the mutant draw, and release 1.0's known weaknesses. Release 1.1's top views were compared with release 1.0's, pin by pin and arc by arc, and read back into a chip (`make handoff-eco-readback`), where every port agrees with the routed top within the read-back's 0.05 ns. `signoff/pending` is empty.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the flow's tools, which are named and versioned in [tools/README.rst](tools/README.rst). Everything else is in this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command: the testbench with its probes and the failing copy of its spacing run, release 1.1's testbench on the patched copy and its failing run on release 1.0's RTL, sign-off of the function at both levels and of the ECO configuration (lock, design, testbench; a patch that no longer applies fails here), mutants and coverage, the timeline proof and its failing case, the partition's flow through placement with its checks, equivalence of the placed netlist, early sign-off of both levels and the floorplan check; about 16 minutes on a clean clone |
| `make bench` | the testbench's twelve runs on the RTL in the simulator, with its internal probes (`make bench-verilator` runs them in Verilator) |
| `make formal-timeline` | the proof of the timeline's 48-bit time sums and apply-now flag |
| `make top-gds` | both levels from RTL to GDS, with the partition's views |
| `make handoff` | the hand-off views of both levels in `build/handoff`, from their routed layouts: GDS, abstract, timing views at three corners, SPEF, netlists, constraints, rules, compliance, scan chains and a manifest, with the abstract and constraint checks, then release 1.1's top views in `build/handoff_1.1` with their abstract and timing views compared to release 1.0's; `make handoff-readback` and `make handoff-eco-readback` time a chip around each release's top through its abstract and views |
| `make signoff` | both levels from the checkout to GDS and release 1.1's ECO on the routed top, then the sign-off command at both levels and on the ECO, the project's own checks on both tops, the gate-level checks and the equivalence of every routed netlist with its RTL; the closing run (05:08 to 05:57 on a clean checkout) gave SIGNOFF PASS at both levels, and every own check passed |
| `make eco-gds` | release 1.1: the patched copy (`make eco-src`), its synthesis, the changed cones and the ECO on release 1.0's routed top, to GDS; `make eco-bench` runs release 1.1's testbench |
| `make top-growth` | the top's cells by class, stage and net group, from synthesis to the routed layout |

The specification is in [doc/interface.rst](doc/interface.rst) and [doc/plan.rst](doc/plan.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), and the notes for chip integration in [doc/integration.rst](doc/integration.rst).
