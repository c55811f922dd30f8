# Trestle-DDS

Trestle-DDS is the RF sequencing core of a trapped-ion control chip, built from RTL to GDS in IHP SG13G2. A host on the AHB-Lite fabric pushes timestamped events into a 256-entry ring. A timeline on the sample clock hands each event to one of four channel partitions ahead of its time, and each channel applies it on its exact cycle. Every channel sums two phase-coherent tones, each with a 32-bit accumulator, a quarter-wave sine table with linear correction, an amplitude multiply and an interpolated pulse envelope, into one 16-bit sample per clock for an external DAC. The block also carries the neighbouring electrode-waveform block's 96-bit bus across the die.

The design has two levels: the channel partition `dds_channel`, hardened once and placed four times, and the top `dds_top` with the AHB slave, the ring, the timeline and the bus slices. It holds 15 SRAMs. One die serves two speed grades: the sample clock at 150 MHz (6.667 ns) for a 1.2 GS/s DAC, and at 135 MHz (7.407 ns).

<img src="runs/dds_top_3_0_routed.png" alt="Routed top level of release 3.0: four channel partitions about the horizontal spine" width="420">

## Current release

The current release is 3.0 (e9d27b4): base layer 3 in its 150 MHz and 135 MHz grades, one layout per level built with the 150 MHz constraints and signed off by four configurations, `dds_channel_150` and `dds_top_150` at 150 MHz and `dds_channel` and `dds_top` at 135 MHz (runs ch-33, top-42, ch-34 and top-43). Software sees no difference between the grades, and `ID` reads 0x0DD5_0300 in both. `signoff run --release` gave SIGNOFF PASS on all four configurations beside the lock, after `make handoff` from e9d27b4 (record 031).

The head holds base layer 4's source, a power recovery of release 3.0. It differs from release 3.0's RTL only in `ID`, which reads 0x0DD5_0400, and is proved so by `make equiv-release-3-0`. It is not released and not signed off. The release history, the grade's aims and the comparison with base layer 3 are in [doc/releases.rst](doc/releases.rst).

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

## What is closed and what is open

Release 3.0 is closed: all four configurations gave SIGNOFF PASS, every project check that `make signoff` ran passed and failed its bad input, `signoff/pending` was empty at its release commit, and both abstracts equal release 1.0's (record 031). Every routed netlist is proved equal to its RTL, the strobe copy equal to base layer 3's source, and base layer 3's source equal to release 2.1's patched copy but for the value of `ID`.

The head holds base layer 4's source and is not signed off. Its RTL is proved equal to release 3.0's but for `ID`, and its testbench passes 28 of 28 in both simulators. `make signoff` on a clean clone of 847dd92 rebuilt release 3.0's partition unchanged, which gave SIGNOFF PASS at both grades (ch-37, ch-38), and a top with the new `ID` that passed 30 of 31 steps at both grades and failed only the record step, since its figures are not release 3.0's recorded ones (top-47, top-48). The 21 project steps of `make signoff` passed on it (record 032). `signoff/pending` now lists the record step of both top configurations, which reads OPEN with that row at the head. All four top mutants that survive the default draw are now proved unable to change an output (`make prove-survivors`), mutant 15 with `smp_clk` rising at most twice per `fab_clk` cycle. The clock-gating trial (`make trial-gating`, record 032) takes the block from 120.8 to 90.8 mW at global route on the workload at 150 MHz in the sign-off's count (94.3 to 76.1 mW in the router's), at the cost in setup, clock-tree buffers and trunks listed there. Base layer 4's power targets are to be set from it.

Known weaknesses, listed in the records:

- The router counts the scan flop's clock-pin power 21% below the sign-off, which adds a state-free table to the state-dependent ones; the power breakdown gives both counts (record 032).
- In the clock-gating trial the partition reads +0.344 ns at global route, 6 ps under the grade's aim for judging ideas, the flat estimate +0.214 ns against +0.30, and the top's sample registers come 99 ps after their aim (record 032).
- A bounded check of the ring and reset logic found that with `smp_clk` stopped through a fabric reset, and `fab_clk` then stopped while `smp_clk` rises five times or more, the ring reopens reading level 511 and full for one fabric cycle. The specification does not cover the case, and the RTL is unchanged (DR-52).
- Among the partition's 20 worst setup paths in release 3.0, 9 of the 18 that run between registers launch after their capture, by up to 0.040 ns midway (record 031). The aim of none is not met; the spread aim of 0.20 ns is.
- The partition's register tree is nine levels deep with release 1.0's pins, against seven before, so each SRAM's clock has extra buffers to keep its advance, and the partition has 84 hold cells, most at the FIFO SRAMs' inputs.
- The top's placed utilization in release 3.0, 59.8%, is 0.2 points under its bound and moves with the partition's views and the thread count (record 031).
- The failing cases of `make test-equiv-release-2-1` and `make test-equiv-base-layer-3` compared the registers that the checker found with themselves until 8940181 and 36c0bfe, so release 3.0's recording ran them on a weaker comparison than their text said. Both pass the mended comparison.
- Two planted differences inside the partition end the release 3.0 proof without an answer after about 530 s, so its failing case stands in the top.
- The sign-off's own equivalence rests on 20,000 random cycles for 50 of the partition's 7,029 compare points and 47 of the top's 12,125; the project's own proofs of both routed netlists are complete.
- The sign-off's mutant draw reaches no logic of the ring-low event; thirteen hand faults stand for it, at both periods. The partition's control draw is 16 of 20.
- Top coverage stands at 99.81% of lines and 99.89% of branches.
- The top's IR drop and power count each partition's power as a figure, so they are estimates.
- The phase multiplier's first stage is not drawn towards the ring: three placements of it failed global route or cost setup.
- The spare check's metal cases name gates and nets of the routed top's netlist, so they are renamed with each new top layout; they now name the head's top (top-46).
- `make equiv-release-3-0`, `make equiv-release-2-1` and `make equiv-base-layer-3` need the release commits in the clone's history, so CI does not run them.
- The mask comparison judges merged geometry, so a change that leaves a layer's merged area the same is not seen.

Release 3.0 holds 96,583 routed cells, 21,723 at the top and 18,715 in each partition.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the flow's tools, which are named and versioned in [tools/README.rst](tools/README.rst). Everything else is in this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock and design of all four configurations, the testbench at both sample-clock periods in the simulator with its probes and in Verilator, the failing copies of its spacing, ring-low, `ID` and event runs and the thirteen hand faults of the ring-low event at both periods, sign-off of the function of both 150 MHz configurations (lock, design, testbench), mutants and coverage, the timeline proof and its failing case, the partition's flow through placement at 150 MHz with its spare cells and checks, equivalence of the placed netlist, early sign-off of both 150 MHz configurations and the floorplan check; 9 min 53 s for 18 of 18 steps on a clean clone of 612c1ec with an empty `HOME` |
| `make bench` | the testbench's fourteen runs on the RTL in the simulator, with its internal probes, at 7.407 and 6.667 ns (`BENCH_PERIODS`); `make bench-verilator` runs them in Verilator |
| `make trial` | both levels of the 150 MHz grade through global route in `build/trial`, with the partition's views from its global route, the flat estimate, the skew estimate and the trial's reports |
| `make top-gds` | both levels from RTL to GDS, with the partition's views |
| `make signoff` | both levels from the checkout to GDS, the sign-off command on the four configurations one at a time, the project's own checks at both grades, the gate-level checks, the spare-cell checks, the equivalence of every routed netlist with its RTL, of the strobe copy with base layer 3 and of base layer 3 with release 2.1, the timeline proof, the survivors' proofs, the floorplan check, the mask comparison's failing cases and the SRAM advance report, each check with its bad input |
| `make equiv-base-layer-3` | the strobe copy's commit proved equal to base layer 3's source; `make test-equiv-base-layer-3` sees the proof fail on two planted faults |
| `make equiv-release-3-0` | base layer 4's RTL proved equal to release 3.0's, from e9d27b4, but for `ID`; `make test-equiv-release-3-0` sees the proof fail on a slice whose valid flag loads on every edge and on an unreplaced `ID` |
| `make power-breakdown` | each level's power on the workload at 6.667 ns at the typical corner, by class of cell and bank, and the block's sum, from the final layouts (`POWER_ANALYSIS=openroad` for the sign-off's count); `make test-power-breakdown` sees it fail on 12 spoiled inputs |
| `make trial-gating` | the clock-gating trial: both levels through global route in `build/trial_gating` with gated load-enable banks; `make trial-gating-checks` runs the bench on its RTL, proves its placed netlists and shifts its chains, and `make trial-gating-power` (`make trial-power` for `make trial`) gives its power by class |
| `make equiv-release-2-1` | base layer 3's RTL, from its commit, proved equal to release 2.1's patched copy but for `ID`; `make test-equiv-release-2-1` sees the proof fail on a swapped set and clear and on an unreplaced `ID` (both need the full history) |
| `make prove-survivors` | the proofs that the top's four surviving mutants change no output, with three failing cases |
| `make sram-advance` | each SRAM clock's advance before its registers on the final layouts |
| `make formal-timeline` | the proof of the timeline's 48-bit time sums and apply-now flag |
| `make mask-compare MASKS_NEW=GDS` | a metal revision's top GDS against the head's, layer by layer, with only Metal1 to Metal4 and Via1 to Via3 allowed to change |
| `make handoff` | the hand-off views of both levels in `build/handoff`, from their routed layouts: GDS, abstract, timing views at three corners, SPEF, netlists, constraints of both grades, rules, compliance, scan chains, spare-cell and revision-bit lists and a manifest, with the abstract and constraint checks and the comparison of both abstracts with release 1.0's; `make handoff-readback` times a chip around the top through its abstract and views at each grade |
| `make check-spares` | the spare-cell check on both routed layouts; `make spare-pictures` draws the clusters and their reach |
| `make top-growth` | the top's cells by class, stage and net group, from synthesis to the routed layout |

The specification is in [doc/interface.rst](doc/interface.rst) and [doc/plan.rst](doc/plan.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), and the notes for chip integration, with the constraints of each grade, in [doc/integration.rst](doc/integration.rst).
