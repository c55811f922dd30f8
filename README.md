# Trestle-DDS

Trestle-DDS is the RF sequencing core of a trapped-ion control chip, built from RTL to GDS in IHP SG13G2. A host on the AHB-Lite fabric pushes timestamped events into a 256-entry ring. A timeline on the 135 MHz sample clock hands each event to one of four channel partitions ahead of its time, and each channel applies it on its exact cycle. Every channel sums two phase-coherent tones, each with a 32-bit accumulator, a quarter-wave sine table with linear correction, an amplitude multiply and an interpolated pulse envelope, into one 16-bit sample per clock for an external DAC. The block also carries the neighbouring electrode-waveform block's 96-bit bus across the die.

The design has two levels: the channel partition `dds_channel`, hardened once and placed four times, and the top `dds_top` with the AHB slave, the ring, the timeline and the bus slices. It holds 15 SRAMs.

<img src="runs/dds_top_routed.png" alt="Routed top level: four channel partitions about the horizontal spine" width="420">

## Targets and results

Figures come from the sign-off runs named in the last column, whose records are in [runs/runs.rst](runs/runs.rst). Slack is in ns, setup at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with extracted parasitics and 5% OCV.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sample clock, setup (partition) | 135 MHz, slack >= 0 | +0.227 ns in `func`, +17.79 ns in `shift` | ch-13, layout fec790f |
| Hold (partition) | slack >= 0 | +0.085 ns | ch-13, layout fec790f |
| Both clocks, setup (top, partitions as views) | 135 MHz and 100 MHz | +0.621 ns in `func`, +1.256 ns in `shift`; recovery +0.352 ns | top-19, layout fec790f |
| Hold (top) | slack >= 0 | +0.030 ns | top-19, layout fec790f |
| Flat timing across the hierarchy | slack >= 0 | `smp_clk` setup +0.138 ns, hold +0.109 ns; `fab_clk` +1.095 ns, +0.033 ns (own script) | `make signoff` on the layouts of ch-13 and top-19 |
| Latency, event time to sample at the pins | at most 16, equal on all channels | 12 on every channel and kind of commit | bench `workload`, `restart` |
| Dispatch rate in a due burst | 1000 per 1000 sample clocks | 1000 | bench `workload` |
| Sample-clock skew across the partitions | at most 0.7 ns | 0.331 ns over every sample-domain register, 0.313 ns over the partitions' registers | own check on the top-19 layout |
| Static IR drop | 1.5% per level | 0.054% (partition), 0.22% (top, with the partitions' power as a figure, estimate) | ch-13, top-19 |
| Current density | the kit's DC limits | worst 26% (partition) and 53% (top) of the limit | own check on ch-13 and top-19 |
| Power (workload, typical corner) | none | 17.9 mW a partition, 102.3 mW in all | ch-13, top-19 |
| DRC, LVS, antennas, router | clean | 0 markers, clean, 0, 0 at both levels | ch-13, top-19 |
| Mask-set rules | trunks on Metal4 and Metal5, padding, every fourth Metal5 track free | compliant at both levels, with the nets into the partitions' clock pins as trunks | own compliance check on ch-13 and top-19 |
| Cells (partition, placed, no fill) | about 16,000 | 16,340 placed at the first placement, 17,115 routed | ch-01, ch-13 |
| Cells (top's own, placed, no fill) | about 12,000 | 18,841 placed at the first placement, 22,240 routed | top-02, top-19 |
| Utilization at the start | 52% partition, 54% top logic | 51.3% and 55.1% | own check on ch-13 and top-19 |
| Coverage | 90% of lines and branches | 99.8% and 99.9% at the top, 100% in the partition | top-19, ch-13 |
| Mutants | 85% of all and 70% of control mutants | top 27 of 30 and 17 of 20 (19 of 20 with the later `env_stage` case, mutant run of 03:27 to 03:34), partition 29 of 30 and 16 of 20 | top-19, ch-13 |

## What is closed and what is open

The RTL was frozen at ch-11 and top-13 and changed since only for the second review of the plan (DR-15 to DR-20 in [doc/design_review.rst](doc/design_review.rst)) and for the timing and tests that followed from it, as [runs/015_second_review.rst](runs/015_second_review.rst) records. Crossed resets now take effect on a clock edge, the envelope's staged set takes table writes that drain after its pre-read, the commit spacing rule counts table writes and envelope stages as the channel takes them, and nets into a partition's clock pin are clock trunks. The outline at freeze is a goal on each level's die area (763,500 um2 for the partition, 4,159,512 um2 for the top), and the top now uses that outline, with a spine of 438.48 um.

The sign-off command gives SIGNOFF PASS at both levels: the partition in run ch-13 and the top in run top-19, both made by `make signoff RECORD=1` and recorded in [runs/signoff.csv](runs/signoff.csv). That covers timing in both modes at all three corners, DRC, LVS, antennas, routing, the power grid, IR drop, power, equivalence with the RTL, crossings, the testbench on RTL and gate-level netlists, coverage and mutants. The project's own checks pass for the scan shift through every chain, the four-state reset check, flat timing, sample-clock skew, current density, compliance, TopMetal2 spacing and the starting utilization, and a k-induction proof (`make formal-timeline`) shows that the timeline decides lateness in 48 bits, which covers commits late by 2^23 + 1 and 10^8 clocks that the bench cannot reach.

The design is not signed off yet, because one of the project's own items is still open in [signoff/pending](signoff/pending): the floorplan check holds the placed top at 59.4% against the planned 54% and its band of 4 points. The top's own logic is about twice its estimate (22,240 routed cells against about 12,000), so the block holds about 91,000 cells against the 76,000 of the estimate. The cell count stays under the limit of 24,000 for the top, and the plan gives the measured figures.

Known weaknesses, listed in the records: four top mutants survive, each without an effect at the ports (a synchronizer's first flop and `time_zero` without reset, two envelope clock-gate enables); the bench's internal probes run in `make bench` and CI but not in sign-off's bench or its mutants; the spacing rule is checked at the partition and at the top with a large `LEAD` only.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the flow's tools, which are named and versioned in [tools/README.rst](tools/README.rst). Everything else is in this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command: the testbench with its probes, sign-off of the function at both levels (lock, design, testbench), mutants and coverage, the timeline proof and its failing case, the partition's flow through placement with its checks, equivalence of the placed netlist, early sign-off of both levels and the floorplan check |
| `make bench` | the testbench's twelve runs on the RTL in the simulator, with its internal probes (`make bench-verilator` runs them in Verilator) |
| `make formal-timeline` | the proof of the timeline's 48-bit time sums and apply-now flag |
| `make top-gds` | both levels from RTL to GDS, with the partition's views |
| `make handoff` | the hand-off views of both levels in `build/handoff`, from their routed layouts: GDS, abstract, timing views at three corners, SPEF, netlists, constraints, rules, compliance, scan chains and a manifest, with the abstract and constraint checks; `make handoff-readback` times a chip around the top through its abstract and views |
| `make signoff` | both levels from the checkout to GDS, then the sign-off command and the project's own checks; the run of 02:10 to 02:53 gave SIGNOFF PASS at both levels, and its own checks pass but the listed floorplan item |

The specification is in [doc/interface.rst](doc/interface.rst) and [doc/plan.rst](doc/plan.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), and the notes for chip integration in [doc/integration.rst](doc/integration.rst).
