# Trestle-DDS

Trestle-DDS is the RF sequencing core of a trapped-ion control chip, built from RTL to GDS in IHP SG13G2. A host on the AHB-Lite fabric pushes timestamped events into a 256-entry ring. A timeline on the sample clock hands each event to one of four channel partitions ahead of its time, and each channel applies it on its exact cycle. Every channel sums two phase-coherent tones, each with a 32-bit accumulator, a quarter-wave sine table with linear correction, an amplitude multiply and an interpolated pulse envelope, into one 16-bit sample per clock for an external DAC. The block also carries the neighbouring electrode-waveform block's 96-bit bus across the die.

The design has two levels: the channel partition `dds_channel`, hardened once and placed four times, and the top `dds_top` with the AHB slave, the ring, the timeline and the bus slices. It holds 15 SRAMs. One die serves two speed grades: the sample clock at 150 MHz (6.667 ns) for a 1.2 GS/s DAC, and at 135 MHz (7.407 ns).

<img src="runs/dds_top_3_0_routed.png" alt="Routed top level of release 3.0: four channel partitions about the horizontal spine" width="420">

## Releases

The current release is 3.0 (91be2e5): base layer 3 in its 150 MHz and 135 MHz grades, one layout per level built with the 150 MHz constraints and signed off by four configurations, `dds_channel_150` and `dds_top_150` at 150 MHz and `dds_channel` and `dds_top` at 135 MHz (runs ch-29, top-38, ch-30 and top-39). Software sees no difference between the grades, and `ID` reads 0x0DD5_0300 in both. `signoff run --release` gave SIGNOFF PASS on all four configurations beside the lock, after `make handoff` from 91be2e5 (record 030).

| Release | Commit | What it is | Rebuilt by |
|---|---|---|---|
| 1.0 | 4ce1e44 | first base layer, layouts of ch-14 and top-24 | a clean clone at 4ce1e44: `make signoff RECORD=1`, then `make handoff` |
| 1.1 | fe33689 | `RING_LOW` as an ECO on release 1.0's routed top | a clean clone at fe33689: `make signoff RECORD=1` (both levels and the ECO), then `make handoff` (the views of both releases) |
| 2.0 | 9b19fb0 | second base layer with spares and revision bits | a clean clone at 9b19fb0: `make signoff RECORD=1`, then `make handoff`. Rebuilt so with `make top-gds` on 26 December: DEF md5 639a7b24 and 1780a88e, as recorded |
| 2.1 | 17305ee | the ring-low event and minor revision 0x01, in metal on release 2.0's routed top | a clean clone at 17305ee: `make signoff RECORD=1` (release 2.0's levels, then the metal change), then `make handoff` and `make handoff-eco`. Rebuilt so with `make top-gds eco-final eco-gds` on 26 December: top DEF md5 eb74f54e and GDS 66fbdc3e, as recorded |
| 3.0 | 91be2e5 | base layer 3 in a 150 MHz and a 135 MHz grade of one die, layouts of ch-29 and top-38 | a clean clone at 91be2e5: `make signoff RECORD=1`, then `make handoff`, whose comparison of the partition's abstract with release 1.0's list fails (below) |

A release is rebuilt in a clean clone of its release commit beside the lock folder, so that `signoff run --release` can compare the lock. An old release's lock comparison is against the lock of its time, not today's, which holds release 3.0's testbench, model and limits. Each release is rebuilt from its own commit.

## Targets and results

The figures are release 3.0's, from the recorded runs ch-29, top-38, ch-30 and top-39 of `make signoff RECORD=1` on a clean checkout of 1d56f55 (06:00 to 07:08 on 27 December); the commits after it add records, documents and pictures only. The records are [runs/runs.rst](runs/runs.rst), [runs/028_grade_global_route.rst](runs/028_grade_global_route.rst), [runs/029_top_aim_sram_advance.rst](runs/029_top_aim_sram_advance.rst) and [runs/030_release_3_0.rst](runs/030_release_3_0.rst). Slack is in ns, setup at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with extracted parasitics and 5% OCV.

| Target | Specification | 150 MHz grade | 135 MHz grade |
|---|---|---|---|
| Sample clock, setup (partition) | slack >= 0 at the grade's period | +0.399 in `func`, +17.42 in `shift` (ch-29) | +1.073 in `func`, the recovery from `rst_n`; setup +1.117 (ch-30) |
| Hold (partition) | slack >= 0 | +0.089 (ch-29) | +0.089 (ch-30) |
| Both clocks, setup (top, partitions as views) | the grade's period and 100 MHz | +0.488 in `func`, output setup +0.625 (`smp_data`); +1.548 in `shift`, recovery +0.968 (top-38) | +0.500 in `func`, output setup +1.343 (top-39) |
| Hold (top) | slack >= 0 | +0.066 (top-38) | +0.066 (top-39) |
| Flat timing across the hierarchy (own check) | slack >= 0 | setup +0.300 (`smp_clk`) and +0.550 (`fab_clk`), hold +0.071 | setup +0.550 (`fab_clk`) and +1.018 (`smp_clk`), hold +0.071 |
| Sample-clock skew across the partitions (own check) | at most 0.7 ns | 0.441 ns slow, 0.180 ns fast | the same |
| Latency, event time to sample at the pins | at most 16, equal on all channels | 12 on every channel and kind of commit (80 ns) | 12 (89 ns) |
| Dispatch rate in a due burst | 1000 per 1000 sample clocks | 1000 | 1000 |
| Static IR drop | 1.5% per level | 0.069% (partition), 0.175% (top, estimate) | 0.062% (partition), 0.172% (top, estimate) |
| Current density (own check, 150 MHz activity) | the kit's DC limits | worst 29% (partition) and 64% (top) of the limit | |
| Power (workload, typical corner) | none | 21.6 mW a partition, 120.7 mW in all (estimate) | 19.5 mW a partition, 109.9 mW in all (estimate) |
| DRC, LVS, antennas, router | clean | 0 markers, clean, 0, 0 at both levels | the same layouts |
| Mask-set rules | trunks on Metal4 and Metal5, padding, every fourth Metal5 track free | compliant at both levels (own check) | |
| `ID` | 0x0DD5_0300 | 0x0DD5_0300 on the routed netlist | the same |
| Spare cells | 1% to 2% of the cell area, every logic cell within about 140 um of a cluster | 1.55% in the partition and 1.69% at the top; worst distance 137.8 and 137.3 um; 26 of 26 and 39 of 39 clusters complete (spare-cell check) | |
| Cells (partition, routed, no fill) | about 16,000 | 18,689 | |
| Cells (top's own, routed, no fill) | about 12,000 | 21,947 | |
| Utilization placed | at most 62% and 60% (plan) | 56.7% and 60.1% (floorplan check); the top is 0.1 point over its bound and listed as open | |
| Coverage | 90% of lines and branches | 99.81% of lines and 99.89% of branches at the top, 100% and 100% in the partition (top-38, ch-29) | the same at 7.407 ns (top-39, ch-30) |
| Mutants | 85% of all and 70% of control mutants | top 27 of 30 and 19 of 20, partition 29 of 30 and 16 of 20 (top-38, ch-29) | the same counts at 7.407 ns (top-39, ch-30) |

The grade's own aims, which are not limits, and where each stands:

| Aim | Value | Release 3.0 |
|---|---|---|
| setup at global route: partition, top, flat estimate | +0.35, +0.30, +0.30 ns | +0.464, +0.578, +0.189 (trial-h); the flat estimate misses inside each partition copy, and the routed flat check reads +0.300 |
| setup at sign-off at 150 MHz, both levels and flat | +0.05 ns | +0.399, +0.488, +0.300 |
| partition register spread, midway, slow | at most 0.20 ns | 0.206 at global route, 0.220 routed; missed |
| no launch after its capture among the 20 worst paths, midway | none | 17 of 20, by 0.078 ns at most; missed |
| top's sample registers against the partitions' launch mean | within 30 ps | 1 ps in the tree stage's measure |
| hold cells at the top | fewer than 100 | 45 (28 buffers, 17 delay cells) |
| sample-clock skew, slow | at most 0.55 ns | 0.441 ns |
| SRAM advance, partition and ring reads | 0.7 to 0.9 ns, about 0.5 ns | 0.79 to 0.81 ns, 0.39 to 0.49 ns |

## Release 3.0 against base layer 3 at 135 MHz

Base layer 3 (ch-28, top-37) was signed off at 135 MHz with release 2.0's flow. Release 3.0 is the same function closed for 150 MHz, judged at both grades, in ns (records 028 to 030):

| Figure | Base layer 3, 135 MHz (ch-28, top-37) | Release 3.0, 135 MHz (ch-30, top-39) | Release 3.0, 150 MHz (ch-29, top-38) |
|---|---|---|---|
| partition setup, hold | +0.360, +0.090 | +1.073, +0.089 | +0.399, +0.089 |
| top `func` setup, hold | +0.535, +0.068 | +0.500, +0.066 | +0.488, +0.066 |
| flat setup (own check) | +0.28 | +0.550 | +0.300 |
| sample-clock skew, slow and fast | 0.495, 0.282 | 0.441, 0.180 | 0.441, 0.180 |
| hold cells at the top | 184 buffers, 47 delay cells | 28 buffers, 17 delay cells | the same layout |
| cells, partition and top | 17,570 and 21,818 | 18,689 and 21,947 | the same layout |
| power, partition and all (estimate at the top) | 19.0 and 103.0 mW | 19.5 and 109.9 mW | 21.6 and 120.7 mW |

What changed:

- RTL: the commit strobe is copied beside each phase accumulator, proved equal to base layer 3's source (`make equiv-base-layer-3`); the amplitude and envelope products are rebalanced between their existing stages, which moves register boundaries, so the bench at both periods and the mutants judge them. Latency stays 12 clocks.
- The partition's outline is held at release 2.0's, and its clock tree is built anew: a placed reset tree, loads kept on their driver's side of each SRAM, branch buffers sized to the register mean.
- The top's sample registers are aimed at the partitions' launch registers, which the partition's views hand on, with a finer last step and the aim measured again after every chain (R-12).

## What is closed and what is open

All four configurations give SIGNOFF PASS, and every project check that `make signoff` runs passes and fails its bad input but one: the top's placed utilization is 60.1% against the plan's 60.0%, and stands in `signoff/pending`. The hand-off's comparison of the partition's abstract with release 1.0's fails, and stands there too. Every routed netlist is proved equal to its RTL by the equivalence checker, the strobe copy equal to base layer 3's source, and base layer 3's source equal to release 2.1's patched copy but for the value of `ID`.

Known weaknesses, listed in the records:

- The partition's abstract differs from release 1.0's list in 118 of its 124 pins: its floorplan placed them anew from the new netlist, along the same 145 um of the south edge, so `make compare-abstracts` fails for it (`signoff/pending`). The top's abstract, which a chip reads, equals its list. Placing the partition's pins from the list is the fix.
- The top's placed utilization is 60.1% (380,801 um2) against the plan's 60.0%; the same commit placed on three threads gave 59.97%, and the double-strength ring read registers add 180 um2 (record 030, `signoff/pending`).
- The partition's register spread is 0.206 ns at global route and 0.220 ns routed, over the aim of 0.20 ns, and 17 of its 20 worst paths launch after their capture by up to 0.078 ns midway (record 028). Three attempts were made; the last fixed the late FIFO leaf.
- The flat estimate at global route reads +0.189 ns against its aim of +0.30 ns, inside each partition copy; the routed flat check reads +0.300 ns.
- Ring 1's read clock keeps 0.39 ns of advance, against about 0.5 ns for the other two rings (record 029).
- The top configuration at 150 MHz counts the partition's power as 21.5 mW, measured on the layout before the last tree fix; ch-29 measured 21.6 mW.
- Of the four top mutants that survive the default draw, 29, 31 and 105 are proved unable to change an output (`make prove-survivors`); no proof of mutant 15 closed within 1,200 s, and it stays listed as unproved. The partition's control draw is 16 of 20.
- The sign-off's own equivalence of the partition rests on 20,000 random cycles for 50 of its 7,029 compare points, in the sine table's step products; the project's own proof of the routed netlist is complete.
- The sign-off's mutant draw reaches no logic of the ring-low event; thirteen hand faults stand for it, at both periods.
- Top coverage stands at 99.81% of lines and 99.89% of branches, as at base layer 3.
- The top's IR drop and power count each partition's power as a figure, so they are estimates.
- The phase multiplier's first stage is not drawn towards the ring: three placements of it failed global route or cost setup.
- `make equiv-release-2-1` and `make equiv-base-layer-3` need the base commits in the clone's history, so CI does not run them.
- The mask comparison judges merged geometry, so a change that leaves a layer's merged area the same is not seen.

The block holds 96,703 routed cells, 21,947 at the top and 18,689 in each partition.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the flow's tools, which are named and versioned in [tools/README.rst](tools/README.rst). Everything else is in this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock and design of all four configurations, the testbench at both sample-clock periods in the simulator with its probes and in Verilator, the failing copies of its spacing, ring-low, `ID` and event runs and the thirteen hand faults of the ring-low event at both periods, sign-off of the function of both 150 MHz configurations (lock, design, testbench), mutants and coverage, the timeline proof and its failing case, the partition's flow through placement at 150 MHz with its spare cells and checks, equivalence of the placed netlist, early sign-off of both 150 MHz configurations and the floorplan check; 14 min 38 s for 18 of 18 steps on a clean clone of ce679e3 with an empty `HOME`, while the release runs shared the machine |
| `make bench` | the testbench's fourteen runs on the RTL in the simulator, with its internal probes, at 7.407 and 6.667 ns (`BENCH_PERIODS`); `make bench-verilator` runs them in Verilator |
| `make trial` | both levels of the 150 MHz grade through global route in `build/trial`, with the partition's views from its global route, the flat estimate, the skew estimate and the trial's reports |
| `make top-gds` | both levels from RTL to GDS, with the partition's views |
| `make signoff` | both levels from the checkout to GDS, the sign-off command on the four configurations one at a time, the project's own checks at both grades, the gate-level checks, the spare-cell checks, the equivalence of every routed netlist with its RTL, of the strobe copy with base layer 3 and of base layer 3 with release 2.1, the timeline proof, the survivors' proofs, the floorplan check, the mask comparison's failing cases and the SRAM advance report, each check with its bad input |
| `make equiv-base-layer-3` | the strobe copy's commit proved equal to base layer 3's source; `make test-equiv-base-layer-3` sees the proof fail on two planted faults |
| `make equiv-release-2-1` | base layer 3's RTL, from its commit, proved equal to release 2.1's patched copy but for `ID`; `make test-equiv-release-2-1` sees the proof fail on a swapped set and clear and on an unreplaced `ID` (both need the full history) |
| `make prove-survivors` | the proofs that the top's surviving mutants change no output, with two failing cases |
| `make sram-advance` | each SRAM clock's advance before its registers on the final layouts |
| `make formal-timeline` | the proof of the timeline's 48-bit time sums and apply-now flag |
| `make mask-compare MASKS_NEW=GDS` | a metal revision's top GDS against the head's, layer by layer, with only Metal1 to Metal4 and Via1 to Via3 allowed to change |
| `make handoff` | the hand-off views of both levels in `build/handoff`, from their routed layouts: GDS, abstract, timing views at three corners, SPEF, netlists, constraints of both grades, rules, compliance, scan chains, spare-cell and revision-bit lists and a manifest, with the abstract and constraint checks and the comparison of both abstracts with release 1.0's; `make handoff-readback` times a chip around the top through its abstract and views at each grade |
| `make check-spares` | the spare-cell check on both routed layouts; `make spare-pictures` draws the clusters and their reach |
| `make top-growth` | the top's cells by class, stage and net group, from synthesis to the routed layout |

The specification is in [doc/interface.rst](doc/interface.rst) and [doc/plan.rst](doc/plan.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), and the notes for chip integration, with the constraints of each grade, in [doc/integration.rst](doc/integration.rst).
