# Trestle-DDS

Trestle-DDS is the RF sequencing core of a trapped-ion control chip, built from RTL to GDS in IHP SG13G2. A host on the AHB-Lite fabric pushes timestamped events into a 256-entry ring. A timeline on the sample clock hands each event to one of four channel partitions ahead of its time, and each channel applies it on its exact cycle. Every channel sums two phase-coherent tones, each with a 32-bit accumulator, a quarter-wave sine table with linear correction, an amplitude multiply and an interpolated pulse envelope, into one 16-bit sample per clock for an external DAC. The block also carries the neighbouring electrode-waveform block's 96-bit bus across the die.

The design has two levels: the channel partition `dds_channel`, hardened once and placed four times, and the top `dds_top` with the AHB slave, the ring, the timeline and the bus slices. It holds 15 SRAMs. One die serves two speed grades: the sample clock at 150 MHz (6.667 ns) for a 1.2 GS/s DAC, and at 135 MHz (7.407 ns).

<img src="runs/dds_top_reset_repair_routed.png" alt="Routed top level of the reset repair: four channel partitions about the horizontal spine" width="420">

## Current state

The last release is 4.0 (a14fa01): base layer 4, release 3.0's function, die, pins, macros and both grades, with clock gates on the load-enable banks. Its release notes, hand-off and `signoff run --release` runs are in [doc/releases.rst](doc/releases.rst) and record 034.

The head repairs release 4.0's resets of one domain (DR-52 and DR-60 to DR-63 in [doc/design_review.rst](doc/design_review.rst), record 035). Each half of the snapshot and `LEAD` handshakes acts on the other only while it sees that side's open flag, the snapshot and the `LEAD` copy are never cleared by a reset, `ring_open` never reaches the fabric side before the cleared read pointer, and the envelope SRAM's inputs change only on clock edges. The repair is a new layout of both levels, built with the 150 MHz constraints and signed off by the four configurations: `make signoff RECORD=1` on a clean clone of d5610ef gave SIGNOFF PASS on `dds_channel_150`, `dds_top_150`, `dds_channel` and `dds_top` (runs ch-50, top-55, ch-51 and top-56; DEF md5 d6c76cca and eee32e8e). `signoff/pending` is empty. `ID` still reads 0x0DD5_0400, since the reference model that the testbench checks against expects it, so software cannot tell this layout from release 4.0's. No hand-off was built from the head and no `--release` run was made, so it is not a release.

## Targets and results

The figures are the head's, from ch-50, top-55, ch-51 and top-56 and the project's steps of the same recording; release 4.0's are in brackets. Slack is in ns, setup at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with extracted parasitics and 5% OCV. Power is the workload's at the grade's period at the typical corner; the top's figure counts each partition as its own run's figure and is an estimate.

| Target | Specification | 150 MHz grade | 135 MHz grade |
|---|---|---|---|
| Power, partition | at most 18.0 mW and 16.3 mW (limits) | 16.55 mW (16.11) | 14.95 mW (14.52) |
| Power, block (top and four partitions, estimate) | at most 95.0 mW and 86.5 mW (limits) | 89.12 mW (86.91) | 81.25 mW (79.07) |
| Sample clock, setup (partition) | slack >= 0 at the grade's period | +0.615 in `func`, +17.09 in `shift` (+0.767) | +1.052 (+1.165) |
| Hold (partition) | slack >= 0 | +0.085 (+0.076) | +0.085 (+0.076) |
| Both clocks, setup (top, partitions as views) | the grade's period and 100 MHz | +0.441 in `func`, +0.966 in `shift` (+0.490, +0.838) | +0.848 in `func`, +0.966 in `shift` (+1.028, +0.838) |
| Hold (top) | slack >= 0 | +0.056 (+0.072) | +0.056 (+0.072) |
| Flat timing across the hierarchy (own check) | slack >= 0 | setup +0.422 (`smp_clk`) and +0.894 (`fab_clk`), hold +0.059 (+0.441, +1.060, +0.077) | setup +1.140 (`smp_clk`) and +0.894 (`fab_clk`) |
| Sample-clock skew across the partitions (own check) | at most 0.7 ns | 0.399 ns slow, 0.194 ns fast (0.385, 0.193) | the same |
| Latency, dispatch rate | at most 16 clocks, 1000 per 1000 clocks | 12, 1000 | 12, 1000 |
| `ring_open` after the later release | at most 6 `smp_clk` plus 6 `fab_clk` cycles | met at both grades (one `fab_clk` edge later than release 4.0) | met |
| Snapshot age | at most 16 `fab_clk` cycles | at most 8 `fab_clk` plus 4 `smp_clk` cycles | the same |
| Static IR drop | 1.5% per level | 0.056% (partition), 0.220% (top, estimate) | 0.049%, 0.198% (estimate) |
| DRC, LVS, antennas, router | clean | clean at both levels | the same layouts |
| Mask-set rules (own check) | trunks on Metal4 and Metal5, padding, every fourth Metal5 track free | compliant: 266 and 392 trunks (234 and 305) | |
| Spare cells | 1% to 2% of the cell area, within about 140 um | every cluster complete, check passes at both levels | |
| Coverage, mutants | 90%; 85% of all and 70% of control mutants | top 99.81% and 99.89%, 28 of 30 and 19 of 20; partition 100%, 30 of 30 and 15 of 20 | the same draws and counts |

## What is open

- Three of the recording's 28 project steps fail:
  - the top's starting utilization is 49.6% against the requirements' 54% (own check, 4-point band), since the gates removed the top's load-enable multiplexers inside release 2.0's outline, which the layout keeps;
  - `make prove-survivors`: the recorded clone held release 4.0's cases, which no longer hold beside the table reset. The cases of the recorded draws came after the recording (ea7e3a9) and pass on their own (record 035);
  - `make test-equiv-gating`: the gated-netlist proof of its `dispatch_go_term` case ends without an answer after about 525 s of its 600 s, in the recording and again on idle cores.
- The partition's control survivor 102 (`empty` stuck at 1) changes `chan_idle` for two cycles and has no test; 93, 97, 100 and 107 are proved equivalent.
- The partition draws 0.44 mW more than release 4.0's at 150 MHz. Synthesis gates no bank behind the table reset's test-mode multiplexer, so the RTL gates the envelope's banks itself, and the buffers that the tree puts behind those gates cost the difference (record 035).
- The table probe, which sees an envelope SRAM input change between clock edges, runs only in the project's own bench runs; the sign-off's runs see the fault only through the samples.
- The twelve sign-off bench runs take about 48 s together in Verilator, over the sign-off's guide of 40 s.

The long list of known weaknesses is in [doc/releases.rst](doc/releases.rst), under "Known weaknesses".

## Building

The project needs the installed `signoff` command, which is its sign-off, and the flow's tools, which are named and versioned in [tools/README.rst](tools/README.rst). Everything else is in this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock and design of all four configurations, the testbench at both sample-clock periods in the simulator with its probes and in Verilator, the failing copies of its spacing, ring-low, `ID` and event runs and the thirteen hand faults of the ring-low event at both periods, the snapshot bench and its failing cases, the failing cases of the partition's power at the top, sign-off of the function of both 150 MHz configurations (lock, design, testbench), mutants and coverage, the timeline proof and its failing case, the partition's gated flow through placement at 150 MHz with its spare cells and checks, equivalence of the placed netlist, early sign-off of both 150 MHz configurations and the floorplan check; 11 min 39 s for 20 of 20 steps on a clean clone of 107e74e with an empty `HOME` on five cores |
| `make bench` | the testbench's twenty runs on the RTL in the simulator, with its internal probes, at 7.407 and 6.667 ns (`BENCH_PERIODS`); `make bench-verilator` runs them in Verilator |
| `make trial` | both levels of the 150 MHz grade through global route in `build/trial`, with the partition's views from its global route, the flat estimate, the skew estimate and the trial's reports |
| `make top-gds` | both levels from RTL to GDS, with the partition's views |
| `make signoff` | both levels from the checkout to GDS, the sign-off command on the four configurations one at a time, the project's own checks at both grades, the gate-level checks, the spare-cell checks, the equivalence of every routed netlist with its RTL, of the strobe copy with base layer 3, of base layer 3 with release 2.1, of base layer 4's source with release 3.0 and of the gated RTL with its source, the timeline proof, the survivors' proofs, the snapshot bench, the partition's power at the top, the gate report, the floorplan check, the mask comparison's failing cases and the SRAM advance report, each check with its bad input |
| `make equiv-base-layer-3` | the strobe copy's commit proved equal to base layer 3's source; `make test-equiv-base-layer-3` sees the proof fail on two planted faults |
| `make equiv-release-3-0` | base layer 4's source (2476c5b) proved equal to release 3.0's (e9d27b4) but for `ID`; `make test-equiv-release-3-0` sees the proof fail on a slice whose valid flag loads on every edge and on an unreplaced `ID` |
| `make equiv-gating` | release 4.0's gated RTL (a14fa01) proved equal to its ungated source (2476c5b) both ways, with library gates read as load enables and `scan_en` at 0; the head's reset repair is not part of it, and the proof needs both commits in the clone's history; `make test-equiv-gating` sees it fail on a dispatch gate without `go`, on the mirrors clocked by the snapshot's gate and on a mirror gate held open |
| `make power-breakdown` | each level's power on the workload at 6.667 ns at the typical corner, by class of cell and bank, and the block's sum, from the final layouts (`POWER_ANALYSIS=openroad` for the sign-off's count); `make test-power-breakdown` sees it fail on 12 spoiled inputs |
| `make trial-bank-gates` | the trial with up to 256 bits behind each inferred gate, in `build/trial_bank`, for the comparison of gate sizes; `make trial-bank-gates-power` and `make trial-power` give each trial's power by class, and `make trial-checks` proves a trial's placed netlists and shifts their chains |
| `make gate-report` | every clock gate of both routed levels with its bank, own delay and edge and trunk classes, and the worst enable setup and hold at both grades |
| `make check-macro-power` | each top configuration's partition power against the partition's recorded figure, rounded up to 0.1 mW; `make test-check-macro-power` sees it fail on seven bad inputs |
| `make bench-snapshot` | the snapshot handshake alone at both periods; `make test-bench-snapshot` sees it fail on mutants 0 and 26 of release 4.0's draw, on `req` toggling on every edge and on three faults of its own checks |
| `make equiv-release-2-1` | base layer 3's RTL, from its commit, proved equal to release 2.1's patched copy but for `ID`; `make test-equiv-release-2-1` sees the proof fail on a swapped set and clear and on an unreplaced `ID` (both need the full history) |
| `make prove-survivors` | the proofs that the recorded draws' surviving mutants (top 15, 27 and 104, partition 93, 97, 100 and 107) and one further case change no output, with three failing cases |
| `make sram-advance` | each SRAM clock's advance before its registers on the final layouts |
| `make formal-timeline` | the proof of the timeline's 48-bit time sums and apply-now flag |
| `make mask-compare MASKS_NEW=GDS` | a metal revision's top GDS against the head's, layer by layer, with only Metal1 to Metal4 and Via1 to Via3 allowed to change |
| `make handoff` | the hand-off views of both levels in `build/handoff`, from their routed layouts: GDS, abstract, timing views at three corners, SPEF, netlists, constraints of both grades, rules, compliance, scan chains, spare-cell and revision-bit lists and a manifest, with the abstract and constraint checks and the comparison of both abstracts with release 1.0's; `make handoff-readback` times a chip around the top through its abstract and views at each grade |
| `make check-spares` | the spare-cell check on both routed layouts; `make spare-pictures` draws the clusters and their reach |
| `make top-growth` | the top's cells by class, stage and net group, from synthesis to the routed layout |

The specification is in [doc/interface.rst](doc/interface.rst) and [doc/plan.rst](doc/plan.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), and the notes for chip integration, with the constraints of each grade, in [doc/integration.rst](doc/integration.rst).
