# Trestle-DDS

Trestle-DDS is the RF sequencing core of a trapped-ion control chip, built from RTL to GDS in IHP SG13G2. A host on the AHB-Lite fabric pushes timestamped events into a 256-entry ring. A timeline on the 135 MHz sample clock hands each event to one of four channel partitions ahead of its time, and each channel applies it on its exact cycle. Every channel sums two phase-coherent tones, each with a 32-bit accumulator, a quarter-wave sine table with linear correction, an amplitude multiply and an interpolated pulse envelope, into one 16-bit sample per clock for an external DAC. The block also carries the neighbouring electrode-waveform block's 96-bit bus across the die.

The design has two levels: the channel partition `dds_channel`, hardened once and placed four times, and the top `dds_top` with the AHB slave, the ring, the timeline and the bus slices. It holds 15 SRAMs.

<img src="runs/dds_top_routed.png" alt="Routed top level: four channel partitions about the horizontal spine" width="420">

## Targets and results

Release 2.0 is the current design: a new base layer of both levels with release 1.1's function, `ID` at 0x0DD5_0200, spare cells at both levels and eight metal-programmable revision bits. Its figures come from the recorded runs ch-22 and top-31, made by `make signoff RECORD=1` on a clean checkout of 83593f5, whose RTL and layouts the release commit carries unchanged. The commits after it add records, documents, pictures, the growth table's spare class and a second failing copy for `make test-bench-id`, and connect the partition's spare cells to the supply in their own stage, which CI's check of the placed partition asked for and which leaves both routed layouts the same to the byte. The records are [runs/runs.rst](runs/runs.rst) and [runs/024_release_2_0.rst](runs/024_release_2_0.rst), which compares release 2.0 with releases 1.0 and 1.1. Slack is in ns, setup at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with extracted parasitics and 5% OCV.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock, setup (partition) | 135 MHz, slack >= 0 | +0.360 in `func`, +17.68 in `shift` | ch-22 |
| Hold (partition) | slack >= 0 | +0.090 | ch-22 |
| Both clocks, setup (top, partitions as views) | 135 MHz and 100 MHz | +0.838 in `func` (`fab_clk`, the worst), output setup +0.594 (`smp_data`); +1.019 in `shift`, recovery +0.703 | top-31 |
| Hold (top) | slack >= 0 | +0.083 | top-31 |
| Flat timing across the hierarchy | slack >= 0 | `smp_clk` setup +0.281, hold +0.081; `fab_clk` +0.852, +0.086 (own check) | ch-22 and top-31 |
| Latency, event time to sample at the pins | at most 16, equal on all channels | 12 on every channel and kind of commit | bench `workload`, `restart` |
| Dispatch rate in a due burst | 1000 per 1000 sample clocks | 1000 | bench `workload` |
| Sample-clock skew across the partitions | at most 0.7 ns | 0.450 ns over every sample-domain register, 0.300 ns over the partitions' registers (own check) | top-31 |
| Static IR drop | 1.5% per level | 0.056% (partition), 0.159% (top, with the partitions' power as a figure, estimate) | ch-22, top-31 |
| Current density | the kit's DC limits | worst 24% (partition) and 43% (top) of the limit (own check) | ch-22, top-31 |
| Power (workload, typical corner) | none | 18.7 mW a partition, 102.8 mW in all | ch-22, top-31 |
| DRC, LVS, antennas, router | clean | 0 markers, clean, 0, 0 at both levels | ch-22, top-31 |
| Mask-set rules | trunks on Metal4 and Metal5, padding, every fourth Metal5 track free | compliant at both levels (own check) | ch-22, top-31 |
| Spare cells | 1% to 2% of the cell area, every logic cell within about 140 um of a cluster | 26 clusters and 1.61% in the partition, 39 and 1.70% at the top; worst distance 137.4 and 135.1 um (spare-cell check) | ch-22, top-31 |
| Outline and pins | release 1.0's | both abstracts equal release 1.0's: 126 and 384 pins, 575 and 1,282 obstruction shapes (`make compare-abstracts`) | ch-22, top-31 |
| Cells (partition, placed, no fill) | about 16,000 | 16,786 placed, 17,570 routed | ch-22 |
| Cells (top's own, placed, no fill) | about 12,000 | 16,620 synthesized, 20,246 placed, 22,014 routed | top-31 |
| Utilization at the start | 52% partition, 54% top logic | 51.3% and 55.4% (own check) | ch-22, top-31 |
| Utilization placed | at most 62% and 60% (plan) | 55.0% and 59.4% (floorplan check) | ch-22, top-31 |
| Coverage | 90% of lines and branches | 99.8% and 99.9% at the top, 100% in the partition | top-31, ch-22 |
| Mutants | 85% of all and 70% of control mutants | top 27 of 30 and 19 of 20, partition 29 of 30 and 16 of 20 | top-31, ch-22 |

## Releases

| Release | Commit | What it is | Rebuilt by |
|---|---|---|---|
| 1.0 | 4ce1e44 | first base layer, layouts of ch-14 and top-24 | a clean clone at 4ce1e44: `make signoff RECORD=1`, then `make handoff` |
| 1.1 | fe33689 | `RING_LOW` as an ECO on release 1.0's routed top | a clean clone at fe33689: `make signoff RECORD=1` (both levels and the ECO), then `make handoff` (the views of both releases) |
| 2.0 | the commit titled "Release 2.0" | second base layer with spares and revision bits | a clean clone at that commit: `make signoff RECORD=1`, then `make handoff` |

A release is rebuilt in a clean clone beside the lock folder, so that `signoff run --release` can compare the lock. The head of the repository builds release 2.0 only: release 1.1's ECO flow, its patches and its sign-off configuration left the head with release 2.0, since the patch no longer applies to the RTL that now holds `RING_LOW`. The scripts that a metal-only change on the spares can reuse stay (the cone comparison and the incremental route, tools/README.rst).

## Release 2.0

Release 2.0 changes the RTL in two places. `RING_LOW` is written into `rtl/top/ahb_slave.sv` as release 1.1's patch had it, and `ID[7:0]` comes from `rtl/lib/revision_bits.sv`, eight pairs of a tie-high and a tie-low cell with each bit's net on the tie-low cell. The testbench took release 1.1's change and checks `ID` as its two fields. Every other RTL file is release 1.0's, and the lock holds them.

The layout keeps release 1.0's outline, pins, pin order, macros, power grid and mask-set rules; the top's pins are placed from release 1.0's abstract. A stage of its own at each level (`flow/common/spares.tcl`) places clusters of spare cells after the scan chains and before the placement that the repairs and the clock tree build on, on a checkerboard chosen for the fewest clusters that keep every row place within 135 um of one. Each cluster holds one inverter, buffer, `nand2`, `nor2`, `a21oi`, `o21ai`, `a22oi`, `xnor2` and `mux2`, a scan flop with reset clocked, reset and scan-enabled like its neighbours and stitched into a chain, and three tie cells of at most eight loads. The revision pairs are kept from tie repair and placed abutted and fixed over their loads after the repairs. The partition's flow abstract now keeps 0.34 um from the reserved Metal5 tracks, as the hand-off abstract does. [doc/plan.rst](doc/plan.rst) derives the clusters, [doc/integration.rst](doc/integration.rst) tells chip integration how a revision bit is set in metal, and [runs/024_release_2_0.rst](runs/024_release_2_0.rst) records the runs.

On the clean checkout of 83593f5, `make signoff RECORD=1` gave SIGNOFF PASS at both levels (ch-22, top-31) with every project check passing, `make handoff` built both levels' views with both abstracts equal to release 1.0's, `make handoff-readback` and `make test-handoff` passed, and `signoff run --release` passed at both levels with the lock and the record compared:

```
SIGNOFF PASS dds_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS dds_top: 31 passed; not applicable: frozen, rebuilt, faults
```

`.ci/run` passed on a clean clone of 529992c, the last commit before the release commit, in 7 min 38 s (13 of 13 steps); the release commit changes only this README.

Release 2.0 against the earlier releases, in ns (more in record 024):

| Figure | Release 1.0 (ch-14, top-24) | Release 1.1 (eco-04) | Release 2.0 (ch-22, top-31) |
|---|---|---|---|
| top `func` setup, slow | +0.758 | +0.114 | +0.838 |
| `fab_clk` setup, top and flat | at least +0.758, and +0.734 | +0.114 and +0.082 | +0.838 and +0.852 |
| top output setup (`smp_data`) | +0.823 | +0.809 | +0.594 |
| top hold, fast | +0.129 | +0.129 | +0.083 |
| partition setup and hold | +0.227 and +0.085 | as release 1.0 | +0.360 and +0.090 |
| top cells and cell area | 20,981 and 385,431 um2 | 21,085 and 387,122 um2 | 22,014 and 398,936 um2 |
| partition cells and cell area | 17,115 and 274,392 um2 | as release 1.0 | 17,570 and 280,869 um2 |
| placed utilization, partition and top | 53.9% and 58.3% | as release 1.0 | 55.0% and 59.4% |
| sample-clock skew, all registers | 0.353 ns | 0.359 ns | 0.450 ns |
| static IR drop, top (estimate) | 0.173% | 0.173% | 0.159% |
| power, workload (estimate) | 102.3 mW | 102.4 mW | 102.8 mW |

The fabric clock's margin is back above release 1.0's: +0.838 ns against release 1.1's +0.114. The read mux is synthesized and placed with the rest, and the flow repairs the fabric clock against 0.6 ns more setup uncertainty than the constraints give. The spares take 1.07 points of the top's placed utilization, which stays 0.6 points under its bound.

## What is closed and what is open

Both levels give SIGNOFF PASS, every project check that `make signoff` runs passes and fails its bad input, and `signoff/pending` is empty. Every routed netlist is proved equal to its RTL by the equivalence checker. Both hand-off abstracts equal release 1.0's pin by pin and shape by shape (`make compare-abstracts`), and the top's views read back into a chip within 0.05 ns of the routed top at every port but two excused reset ports (`make handoff-readback`).

Known weaknesses, listed in the records:

- Four top mutants survive. Three are equivalent (two envelope clock-gate enables, `time_zero` without reset), and the fourth, a read-pointer synchronizer without reset, differs only while the ring is closed, where `STATUS` now reads 0. The partition's control draw is 16 of 20.
- The mutant draw holds no mutant of `RING_LOW` or the revision bits. The hand mutants of `RING_LOW` are all caught by the testbench, in the simulator, outside sign-off. The revision bits read 0x00, so the bench alone cannot tell a stuck or swapped bit; `make test-bench-id` shows every bit reaching `ID` with copies that read 0x01 and 0xFE.
- The bench's internal probes run in `make bench` and CI but not in sign-off's bench or its mutants.
- With `LEAD` at 16 the spacing rule is checked behind up to 9 table writes. Longer runs of writes are checked with a large `LEAD` only.
- The top's IR drop and power count each partition's power as a figure, so they are estimates.
- The top's sample-clock registers are delayed by six buffers to 2.301 ns, 54 ps past their aim of 2.247 ns, and 83 ps after the partitions' registers as their views give them (release 1.0: 10 ps past the aim, 34 ps after). Hold repair then took 308 buffers against release 1.0's 42, top hold is +0.083 against +0.129, and the skew over every sample register is 0.450 ns against 0.353, within the 0.7 ns limit.
- The read-back excuses `fab_rst_n` as well as `smp_rst_n`: its worst path is now the 10 ns bound into the sample domain, which its view reads 0.273 ns better than the block, because the view folds the clock latency that the bound ignores.

The block holds 92,294 routed cells, 22,014 at the top and 17,570 in each partition, or 71,706 without buffers and tie cells by sign-off's count, against about 76,000 in the estimate.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the flow's tools, which are named and versioned in [tools/README.rst](tools/README.rst). Everything else is in this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command: the testbench with its probes and the failing copies of its spacing, ring-low and `ID` runs, sign-off of the function at both levels (lock, design, testbench), mutants and coverage, the timeline proof and its failing case, the partition's flow through placement with its spare cells and checks, equivalence of the placed netlist, early sign-off of both levels and the floorplan check; about 8 minutes on a clean clone |
| `make bench` | the testbench's thirteen runs on the RTL in the simulator, with its internal probes (`make bench-verilator` runs them in Verilator) |
| `make formal-timeline` | the proof of the timeline's 48-bit time sums and apply-now flag |
| `make top-gds` | both levels from RTL to GDS, with the partition's views |
| `make signoff` | both levels from the checkout to GDS, then the sign-off command at both levels, the project's own checks on both tops, the gate-level checks, the spare-cell check and the equivalence of every routed netlist with its RTL; the recording run for release 2.0 took 21 minutes on a clean checkout (16:26 to 16:47) |
| `make handoff` | the hand-off views of both levels in `build/handoff`, from their routed layouts: GDS, abstract, timing views at three corners, SPEF, netlists, constraints, rules, compliance, scan chains, spare-cell and revision-bit lists and a manifest, with the abstract and constraint checks and the comparison of both abstracts with release 1.0's; `make handoff-readback` times a chip around the top through its abstract and views |
| `make check-spares` | the spare-cell check on both routed layouts; `make spare-pictures` draws the clusters and their reach |
| `make top-growth` | the top's cells by class, stage and net group, from synthesis to the routed layout |

The specification is in [doc/interface.rst](doc/interface.rst) and [doc/plan.rst](doc/plan.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), and the notes for chip integration in [doc/integration.rst](doc/integration.rst).
