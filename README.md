# Trestle-DDS

Trestle-DDS is the RF sequencing core of a trapped-ion control chip, built from RTL to GDS in IHP SG13G2. A host on the AHB-Lite fabric pushes timestamped events into a 256-entry ring. A timeline on the 135 MHz sample clock hands each event to one of four channel partitions ahead of its time, and each channel applies it on its exact cycle. Every channel sums two phase-coherent tones, each with a 32-bit accumulator, a quarter-wave sine table with linear correction, an amplitude multiply and an interpolated pulse envelope, into one 16-bit sample per clock for an external DAC. The block also carries the neighbouring electrode-waveform block's 96-bit bus across the die.

The design has two levels: the channel partition `dds_channel`, hardened once and placed four times, and the top `dds_top` with the AHB slave, the ring, the timeline and the bus slices. It holds 15 SRAMs.

<img src="runs/dds_top_3_routed.png" alt="Routed top level of base layer 3: four channel partitions about the horizontal spine" width="420">

## Releases

The current release is 2.1 (17305ee). The head holds base layer 3 at 135 MHz: release 2.1's ring-low event as written RTL and `ID` 0x0DD5_0300, signed off in the runs ch-28 and top-37 and not released.

| Release | Commit | What it is | Rebuilt by |
|---|---|---|---|
| 1.0 | 4ce1e44 | first base layer, layouts of ch-14 and top-24 | a clean clone at 4ce1e44: `make signoff RECORD=1`, then `make handoff` |
| 1.1 | fe33689 | `RING_LOW` as an ECO on release 1.0's routed top | a clean clone at fe33689: `make signoff RECORD=1` (both levels and the ECO), then `make handoff` (the views of both releases) |
| 2.0 | 9b19fb0 | second base layer with spares and revision bits | a clean clone at 9b19fb0: `make signoff RECORD=1`, then `make handoff`. Rebuilt so with `make top-gds` on 26 December: DEF md5 639a7b24 and 1780a88e, as recorded |
| 2.1 | 17305ee | the ring-low event and minor revision 0x01, in metal on release 2.0's routed top | a clean clone at 17305ee: `make signoff RECORD=1` (release 2.0's levels, then the metal change), then `make handoff` and `make handoff-eco`. Rebuilt so with `make top-gds eco-final eco-gds` on 26 December: top DEF md5 eb74f54e and GDS 66fbdc3e, as recorded |

A release is rebuilt in a clean clone of its release commit beside the lock folder, so that `signoff run --release` can compare the lock. The head no longer carries release 2.1's metal-change flow or its patches, so both releases are rebuilt from their own commits.

## Targets and results

The figures are base layer 3's at the head, from the recorded runs ch-28 and top-37, made by `make signoff RECORD=1` on a clean checkout of 4b5e13e; the commits after it add records, documents and pictures only. The records are [runs/runs.rst](runs/runs.rst) and [runs/026_base_layer_3.rst](runs/026_base_layer_3.rst), which compares the head with release 2.0. Slack is in ns, setup at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with extracted parasitics and 5% OCV.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock, setup (partition) | 135 MHz, slack >= 0 | +0.360 in `func`, +17.68 in `shift` | ch-28 |
| Hold (partition) | slack >= 0 | +0.090 | ch-28 |
| Both clocks, setup (top, partitions as views) | 135 MHz and 100 MHz | +0.535 in `func` (`smp_clk`, the worst), output setup +0.910 (`smp_data`); +1.075 in `shift`, recovery +0.863 | top-37 |
| Hold (top) | slack >= 0 | +0.068 | top-37 |
| Flat timing across the hierarchy | slack >= 0 | setup +0.28 (`smp_clk`) and +0.78 (`fab_clk`), hold +0.07 (own check) | top-37 |
| Latency, event time to sample at the pins | at most 16, equal on all channels | 12 on every channel and kind of commit | bench `workload`, `restart` |
| Dispatch rate in a due burst | 1000 per 1000 sample clocks | 1000 | bench `workload` |
| Sample-clock skew across the partitions | at most 0.7 ns | 0.495 ns at the slow corner and 0.282 ns at the fast one, over every sample-domain register (own check) | top-37 |
| Static IR drop | 1.5% per level | 0.056% (partition), 0.240% (top, with the partitions' power as a figure, estimate) | ch-28, top-37 |
| Current density | the kit's DC limits | worst 25% (partition) and 57% (top) of the limit (own check) | ch-28, top-37 |
| Power (workload, typical corner) | none | 19.0 mW a partition, 103.0 mW in all | ch-28, top-37 |
| DRC, LVS, antennas, router | clean | 0 markers, clean, 0, 0 at both levels | ch-28, top-37 |
| Mask-set rules | trunks on Metal4 and Metal5, padding, every fourth Metal5 track free | compliant at both levels (own check) | ch-28, top-37 |
| `ID` | 0x0DD5_0300 | 0x0DD5_0300 on the routed netlist (bench `ahb`, `ring_low_event`) | top-37 |
| Ring-low event | as release 2.1 | every run passes at 7.407 and 6.667 ns; thirteen hand faults caught; proved equal to release 2.1's patched copy but for `ID` (`make equiv-release-2-1`) | bench, top-37 |
| Spare cells | 1% to 2% of the cell area, every logic cell within about 140 um of a cluster | 1.61% in the partition and 1.71% at the top; worst distance 137.4 and 134.9 um; 26 of 26 and 39 of 39 clusters complete (spare-cell check) | ch-28, top-37 |
| Cells (partition, routed, no fill) | about 16,000 | 17,570, release 2.0's layout | ch-28 |
| Cells (top's own, routed, no fill) | about 12,000 | 21,818 | top-37 |
| Utilization placed | at most 62% and 60% (plan) | 55.0% (release 2.0's layout, ch-24) and 59.3% (floorplan check) | ch-24, top-37 |
| Coverage | 90% of lines and branches | 99.80% of lines and 99.89% of branches at the top, 100% and 100% in the partition | top-37, ch-28 |
| Mutants | 85% of all and 70% of control mutants | top 27 of 30 and 19 of 20, partition 29 of 30 and 16 of 20 | top-37, ch-28 |

## Base layer 3

The partition is release 2.0's layout to the byte (DEF md5 639a7b24), since no partition RTL changed. The top is built anew, with its spares placed afresh around the new logic. The head against release 2.0, in ns (more in record 026):

| Figure | Release 2.0 (ch-24, top-33) | Base layer 3 (ch-28, top-37) |
|---|---|---|
| partition setup, hold | +0.360, +0.090 | +0.360, +0.090 |
| top `func` setup | +0.838 (`fab_clk`) | +0.535 (`smp_clk`, ring fetch to phase multiplier) |
| top hold | +0.083 | +0.068 |
| sample-clock skew, slow and fast | 0.648, 0.277 | 0.495, 0.282 |
| hold cells at the top | 308 buffers, 57 delay cells | 184 buffers, 47 delay cells |
| cells, partition and top | 17,570 and 22,014 | 17,570 and 21,818 |
| power, partition and all (estimate at the top) | 18.7 and 102.8 mW | 19.0 and 103.0 mW |

The top's clock-tree stage happened to stop one `buf_4` step earlier than in release 2.0, so the top's sample registers clock 0.13 ns nearer the partitions'; that accounts for the fewer hold cells and the smaller skew. Record 027 traces R-12 to that aim and step and gives the trial of both levels at 150 MHz (`make trial SAMPLE_PERIOD=6.667`): at global route the partition reads +0.154 ns and the top +0.120 ns, estimates, with the worst groups in the tones' phase accumulators, multipliers and envelope and in the ring's fetch into the phase multiplier.

## What is closed and what is open

Both levels give SIGNOFF PASS, every project check that `make signoff` runs passes and fails its bad input, and `signoff/pending` is empty. Every routed netlist is proved equal to its RTL by the equivalence checker, and base layer 3's RTL equal to release 2.1's patched copy but for the value of `ID`.

Known weaknesses, listed in the records:

- The sign-off's mutant draw of the top holds three mutants of the AHB slave and none of the ring-low event's logic. Thirteen hand faults of the event (`make test-event-faults`, in CI) are each caught by the bench's `ring_low_event` run. Four top mutants survive as in release 2.1, each by our reading unable to change an output, and the partition's control draw is 16 of 20. Review draws with `--seed 1` and `--seed 3` pass exactly on the bar of 26 of 30, with long counters, clock-gate enables and synchroniser resets left (record 026).
- Top coverage stands exactly at release 2.1's figures, 99.80% of lines and 99.89% of branches.
- The bench cannot see the flag in every cycle of its walks, so about 15 reads and 85 `ahb_irq` cycles a run are left unchecked, and `fab_rst_n` in mid-traffic has no pops in flight.
- The failing copies and hand faults of the bench run at 7.407 ns only; the bench itself runs at both periods.
- The top's sample registers are still aimed at the partitions' latest register (R-12, record 027). The head's tree stopped one step short of that aim, which gave 184 hold buffers and 0.495 ns of skew, but a change of netlist can move it back.
- The mask comparison judges merged geometry, so a change that leaves a layer's merged area the same is not seen.
- The bench's internal probes run in `make bench` and CI but not in sign-off's bench or its mutants, and with `LEAD` at 16 the spacing rule is checked behind up to 9 table writes.
- The top's IR drop and power count each partition's power as a figure, so they are estimates.
- The hand-off read-back times the chip at 7.407 ns only, and excuses `fab_rst_n` and `smp_rst_n`, whose worst paths are bounds that ignore the clock latency inside the block.
- `make equiv-release-2-1` needs the release commit in the clone's history, so CI does not run it.

The block holds 92,098 routed cells, 21,818 at the top and 17,570 in each partition.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the flow's tools, which are named and versioned in [tools/README.rst](tools/README.rst). Everything else is in this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command: the testbench at both sample-clock periods in the simulator with its probes and in Verilator, the failing copies of its spacing, ring-low, `ID` and event runs, the thirteen hand faults of the ring-low event, sign-off of the function of both levels (lock, design, testbench), mutants and coverage, the timeline proof and its failing case, the partition's flow through placement with its spare cells and checks, equivalence of the placed netlist, early sign-off of both levels and the floorplan check; 14 min 55 s on a clean clone of 7a1fbf3 with an empty `HOME` |
| `make bench` | the testbench's fourteen runs on the RTL in the simulator, with its internal probes, at 7.407 and 6.667 ns (`BENCH_PERIODS`); `make bench-verilator` runs them in Verilator |
| `make formal-timeline` | the proof of the timeline's 48-bit time sums and apply-now flag |
| `make equiv-release-2-1` | base layer 3's RTL proved equal to release 2.1's patched copy, taken from the release commit, but for `ID`; `make test-equiv-release-2-1` sees the proof fail on a swapped set and clear and on an unreplaced `ID` (both need the full history) |
| `make top-gds` | both levels from RTL to GDS, with the partition's views |
| `make signoff` | both levels from the checkout to GDS, the sign-off command on both levels, the project's own checks, the gate-level checks, the spare-cell checks, the equivalence of every routed netlist with its RTL and of the RTL with release 2.1's, the timeline proof, the floorplan check and the mask comparison's failing cases, each check with its bad input; the recording run of base layer 3 took 41 minutes on a clean checkout (01:58 to 02:39) |
| `make trial SAMPLE_PERIOD=6.667` | both levels at another sample period in `build/period_6.667`, through placement, the clock tree and global route, with the partition's views from its global route and the trial's reports |
| `make mask-compare MASKS_NEW=GDS` | a metal revision's top GDS against the head's, layer by layer, with only Metal1 to Metal4 and Via1 to Via3 allowed to change |
| `make handoff` | the hand-off views of both levels in `build/handoff`, from their routed layouts: GDS, abstract, timing views at three corners, SPEF, netlists, constraints, rules, compliance, scan chains, spare-cell and revision-bit lists and a manifest, with the abstract and constraint checks and the comparison of both abstracts with release 1.0's; `make handoff-readback` times a chip around the top through its abstract and views |
| `make check-spares` | the spare-cell check on both routed layouts; `make spare-pictures` draws the clusters and their reach |
| `make top-growth` | the top's cells by class, stage and net group, from synthesis to the routed layout |

The specification is in [doc/interface.rst](doc/interface.rst) and [doc/plan.rst](doc/plan.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), and the notes for chip integration in [doc/integration.rst](doc/integration.rst).
