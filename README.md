# Trestle-DDS

Trestle-DDS is the RF sequencing core of a trapped-ion control chip, built from RTL to GDS in IHP SG13G2. A host on the AHB-Lite fabric pushes timestamped events into a 256-entry ring. A timeline on the sample clock hands each event to one of four channel partitions ahead of its time, and each channel applies it on its exact cycle. Every channel sums two phase-coherent tones, each with a 32-bit accumulator, a quarter-wave sine table with linear correction, an amplitude multiply and an interpolated pulse envelope, into one 16-bit sample per clock for an external DAC. The block also carries the neighbouring electrode-waveform block's 96-bit bus across the die.

The design has two levels: the channel partition `dds_channel`, hardened once and placed four times, and the top `dds_top` with the AHB slave, the ring, the timeline and the bus slices. It holds 15 SRAMs. One die serves two speed grades: the sample clock at 150 MHz (6.667 ns) for a 1.2 GS/s DAC, and at 135 MHz (7.407 ns).

<img src="runs/dds_top_3_0_routed.png" alt="Routed top level of release 3.0: four channel partitions about the horizontal spine" width="420">

## Releases

The current release is 3.0 (e9d27b4): base layer 3 in its 150 MHz and 135 MHz grades, one layout per level built with the 150 MHz constraints and signed off by four configurations, `dds_channel_150` and `dds_top_150` at 150 MHz and `dds_channel` and `dds_top` at 135 MHz (runs ch-33, top-42, ch-34 and top-43). Software sees no difference between the grades, and `ID` reads 0x0DD5_0300 in both. `signoff run --release` gave SIGNOFF PASS on all four configurations beside the lock, after `make handoff` from e9d27b4 (record 031). Release 3.0 was first cut at 91be2e5 (record 030), whose partition abstract had moved pins and whose top placed at 60.1%; that cut is superseded, and the release's layouts are now those of ch-33 and top-42.

| Release | Commit | What it is | Rebuilt by |
|---|---|---|---|
| 1.0 | 4ce1e44 | first base layer, layouts of ch-14 and top-24 | a clean clone at 4ce1e44: `make signoff RECORD=1`, then `make handoff` |
| 1.1 | fe33689 | `RING_LOW` as an ECO on release 1.0's routed top | a clean clone at fe33689: `make signoff RECORD=1` (both levels and the ECO), then `make handoff` (the views of both releases) |
| 2.0 | 9b19fb0 | second base layer with spares and revision bits | a clean clone at 9b19fb0: `make signoff RECORD=1`, then `make handoff`. Rebuilt so with `make top-gds` on 26 December: DEF md5 639a7b24 and 1780a88e, as recorded |
| 2.1 | 17305ee | the ring-low event and minor revision 0x01, in metal on release 2.0's routed top | a clean clone at 17305ee: `make signoff RECORD=1` (release 2.0's levels, then the metal change), then `make handoff` and `make handoff-eco`. Rebuilt so with `make top-gds eco-final eco-gds` on 26 December: top DEF md5 eb74f54e and GDS 66fbdc3e, as recorded |
| 3.0 | e9d27b4 | base layer 3 in a 150 MHz and a 135 MHz grade of one die, layouts of ch-33 and top-42 | a clean clone at e9d27b4: `make signoff RECORD=1`, then `make handoff` (DEF md5 d8350164 and bb0010c0, GDS 4a8eef75 and eef947e2) |

A release is rebuilt in a clean clone of its release commit beside the lock folder, so that `signoff run --release` can compare the lock. An old release's lock comparison is against the lock of its time, not today's, which holds release 3.0's testbench, model and limits. Each release is rebuilt from its own commit.

## Targets and results

The figures are release 3.0's, from the recorded runs ch-33, top-42, ch-34 and top-43 of `make signoff RECORD=1` on a clean checkout of 90c5c09 (08:48 to 09:53 on 27 December); the commits after it add records, documents and pictures only. The records are [runs/runs.rst](runs/runs.rst), [runs/028_grade_global_route.rst](runs/028_grade_global_route.rst), [runs/029_top_aim_sram_advance.rst](runs/029_top_aim_sram_advance.rst), [runs/030_release_3_0.rst](runs/030_release_3_0.rst) and [runs/031_release_3_0_pins.rst](runs/031_release_3_0_pins.rst). Slack is in ns, setup at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with extracted parasitics and 5% OCV.

| Target | Specification | 150 MHz grade | 135 MHz grade |
|---|---|---|---|
| Sample clock, setup (partition) | slack >= 0 at the grade's period | +0.479 in `func` (output `late_count[1]`), register setup +0.550, recovery +0.819; +17.33 in `shift` (ch-33) | +0.753 in `func` (the same output), register setup +0.922, recovery +1.093 (ch-34) |
| Hold (partition) | slack >= 0 | +0.075 (ch-33) | +0.075 (ch-34) |
| Both clocks, setup (top, partitions as views) | the grade's period and 100 MHz | +0.414 in `func`, output setup +0.622 (`smp_data`); +1.747 in `shift`, recovery +1.071 (top-42) | +0.770 in `func`, output setup +1.340 (top-43) |
| Hold (top) | slack >= 0 | +0.056 (top-42) | +0.056 (top-43) |
| Flat timing across the hierarchy (own check) | slack >= 0 | setup +0.369 (`smp_clk`) and +0.687 (`fab_clk`), hold +0.059 | setup +0.687 (`fab_clk`) and +1.087 (`smp_clk`), hold +0.059 |
| Sample-clock skew across the partitions (own check) | at most 0.7 ns | 0.430 ns slow, 0.182 ns fast | the same |
| Latency, event time to sample at the pins | at most 16, equal on all channels | 12 on every channel and kind of commit (80 ns) | 12 (89 ns) |
| Dispatch rate in a due burst | 1000 per 1000 sample clocks | 1000 | 1000 |
| Static IR drop | 1.5% per level | 0.065% (partition), 0.177% (top, estimate) | 0.059% (partition), 0.161% (top, estimate) |
| Current density (own check, 150 MHz activity) | the kit's DC limits | worst 26% (partition) and 64% (top) of the limit | |
| Power (workload, typical corner) | none | 21.2 mW a partition, 119.2 mW in all (estimate) | 19.1 mW a partition, 108.4 mW in all (estimate) |
| DRC, LVS, antennas, router | clean | 0 markers, clean, 0, 0 at both levels | the same layouts |
| Mask-set rules | trunks on Metal4 and Metal5, padding, every fourth Metal5 track free | compliant at both levels (own check) | |
| Abstracts | release 1.0's outline, pins and obstructions | both equal to release 1.0's lists: 126 and 384 pins, 575 and 1,282 obstruction shapes (`make compare-abstracts` in the hand-off) | the same |
| `ID` | 0x0DD5_0300 | 0x0DD5_0300 on the routed netlist | the same |
| Spare cells | 1% to 2% of the cell area, every logic cell within about 140 um of a cluster | 1.55% in the partition and 1.70% at the top; worst distance 135.1 and 139.2 um; 26 of 26 and 39 of 39 clusters complete (spare-cell check) | |
| Cells (partition, routed, no fill) | about 16,000 | 18,715 | |
| Cells (top's own, routed, no fill) | about 12,000 | 21,723 | |
| Utilization placed | at most 62% and 60% (plan) | 56.8% and 59.8% (floorplan check) | |
| Coverage | 90% of lines and branches | 99.81% of lines and 99.89% of branches at the top, 100% and 100% in the partition (top-42, ch-33) | the same at 7.407 ns (top-43, ch-34) |
| Mutants | 85% of all and 70% of control mutants | top 27 of 30 and 19 of 20, partition 29 of 30 and 16 of 20 (top-42, ch-33) | the same counts at 7.407 ns (top-43, ch-34) |

The grade's own aims, which are not limits, and where each stands:

| Aim | Value | Release 3.0 |
|---|---|---|
| setup at global route: partition, top, flat estimate | +0.35, +0.30, +0.30 ns | +0.628, +0.482, +0.319 (trial-l, the recorded flow at five threads) |
| `shift` met at global route at both levels | slack >= 0 | partition +17.44, top +1.092 (trial-l) |
| setup at sign-off at 150 MHz, both levels and flat | +0.05 ns | +0.479, +0.414, +0.369 |
| partition register spread, midway, slow | at most 0.20 ns | 0.143 at global route, 0.123 routed in each copy |
| no launch after its capture among the 20 worst paths, midway | none | 9 of the 18 between registers, by 0.040 ns at most; missed |
| top's sample registers against the partitions' launch mean | within 30 ps | 6 ps in the tree stage's measure |
| hold cells at the top | fewer than 100 | 25 (9 buffers, 16 delay cells) |
| sample-clock skew, slow | at most 0.55 ns | 0.430 ns |
| SRAM advance, partition and ring reads | 0.7 to 0.9 ns, about 0.5 ns | 0.79 to 0.80 ns, 0.50 to 0.53 ns |

## Release 3.0 against base layer 3 at 135 MHz

Base layer 3 (ch-28, top-37) was signed off at 135 MHz with release 2.0's flow. Release 3.0 is the same function closed for 150 MHz, judged at both grades, in ns (records 028 to 031):

| Figure | Base layer 3, 135 MHz (ch-28, top-37) | Release 3.0, 135 MHz (ch-34, top-43) | Release 3.0, 150 MHz (ch-33, top-42) |
|---|---|---|---|
| partition setup, hold | +0.360, +0.090 | +0.753, +0.075 | +0.479, +0.075 |
| top `func` setup, hold | +0.535, +0.068 | +0.770, +0.056 | +0.414, +0.056 |
| flat setup (own check) | +0.28 | +0.687 | +0.369 |
| sample-clock skew, slow and fast | 0.495, 0.282 | 0.430, 0.182 | 0.430, 0.182 |
| hold cells at the top | 184 buffers, 47 delay cells | 9 buffers, 16 delay cells | the same layout |
| cells, partition and top | 17,570 and 21,818 | 18,715 and 21,723 | the same layout |
| power, partition and all (estimate at the top) | 19.0 and 103.0 mW | 19.1 and 108.4 mW | 21.2 and 119.2 mW |

What changed:

- RTL: the commit strobe is copied beside each phase accumulator, proved equal to base layer 3's source (`make equiv-base-layer-3`); the amplitude and envelope products are rebalanced between their existing stages, which moves register boundaries, so the bench at both periods and the mutants judge them. Latency stays 12 clocks.
- The partition's outline is held at release 2.0's and its pins are placed from release 1.0's list. Its clock tree is built anew: a placed reset tree, loads kept on their driver's side of each SRAM, branch buffers sized to the register mean, and the SRAM branch trimmed to its advance.
- The top's sample registers are aimed at the partitions' launch registers, which the partition's views hand on, with a finer last step and the aim measured again after every chain (R-12). Its reset and scan-enable trees are kept from repair up to their third level, which holds the `shift` bound from `fab_rst_n`, and the area given back after placement keeps it under its 60% bound.

## What is closed and what is open

All four configurations give SIGNOFF PASS, and every project check that `make signoff` runs passes and fails its bad input; `signoff/pending` is empty. The hand-off's comparison of both abstracts with release 1.0's passes. Every routed netlist is proved equal to its RTL by the equivalence checker, the strobe copy equal to base layer 3's source, and base layer 3's source equal to release 2.1's patched copy but for the value of `ID`.

Known weaknesses, listed in the records:

- Among the partition's 20 worst setup paths, 9 of the 18 that run between registers launch after their capture, by up to 0.040 ns midway (record 031). The aim of none is not met; the spread aim of 0.20 ns is.
- The partition's register tree is nine levels deep with release 1.0's pins, against seven before, so each SRAM's clock now has extra buffers to keep its advance, and the partition has 84 hold cells, most at the FIFO SRAMs' inputs.
- The top's placed utilization, 59.8%, is 0.2 points under its bound and moves with the partition's views and the thread count: before the area recovery was mended, two builds placed 59.7% and 60.0% as only the partition changed, and the recorded flow placed 59.3% at five threads and 59.8% at six (record 031).
- Of the four top mutants that survive the default draw, 29, 32 and 105 are proved unable to change an output (`make prove-survivors`); no proof of mutant 15 closed within 1,200 s, and it stays listed as unproved. The partition's control draw is 16 of 20.
- The sign-off's own equivalence rests on 20,000 random cycles for 50 of the partition's 7,029 compare points and 47 of the top's 12,125; the project's own proofs of both routed netlists are complete.
- The sign-off's mutant draw reaches no logic of the ring-low event; thirteen hand faults stand for it, at both periods.
- Top coverage stands at 99.81% of lines and 99.89% of branches, as at base layer 3.
- The top's IR drop and power count each partition's power as a figure, so they are estimates.
- The phase multiplier's first stage is not drawn towards the ring: three placements of it failed global route or cost setup.
- The spare check's metal cases name gates and nets of the routed top's netlist, so they are renamed with each new top layout.
- `make equiv-release-2-1` and `make equiv-base-layer-3` need the base commits in the clone's history, so CI does not run them.
- The mask comparison judges merged geometry, so a change that leaves a layer's merged area the same is not seen.

The block holds 96,583 routed cells, 21,723 at the top and 18,715 in each partition.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the flow's tools, which are named and versioned in [tools/README.rst](tools/README.rst). Everything else is in this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock and design of all four configurations, the testbench at both sample-clock periods in the simulator with its probes and in Verilator, the failing copies of its spacing, ring-low, `ID` and event runs and the thirteen hand faults of the ring-low event at both periods, sign-off of the function of both 150 MHz configurations (lock, design, testbench), mutants and coverage, the timeline proof and its failing case, the partition's flow through placement at 150 MHz with its spare cells and checks, equivalence of the placed netlist, early sign-off of both 150 MHz configurations and the floorplan check; 15 min 30 s for 18 of 18 steps on a clean clone of e9d27b4 with an empty `HOME`, while the release runs shared the machine |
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
