# Trestle-DDS

Trestle-DDS is the RF sequencing core of a trapped-ion control chip, built from RTL to GDS in IHP SG13G2. A host on the AHB-Lite fabric pushes timestamped events into a 256-entry ring. A timeline on the 135 MHz sample clock hands each event to one of four channel partitions ahead of its time, and each channel applies it on its exact cycle. Every channel sums two phase-coherent tones, each with a 32-bit accumulator, a quarter-wave sine table with linear correction, an amplitude multiply and an interpolated pulse envelope, into one 16-bit sample per clock for an external DAC. The block also carries the neighbouring electrode-waveform block's 96-bit bus across the die.

The design has two levels: the channel partition `dds_channel`, hardened once and placed four times, and the top `dds_top` with the AHB slave, the ring, the timeline and the bus slices. It holds 15 SRAMs.

<img src="runs/dds_top_routed.png" alt="Routed top level: four channel partitions about the horizontal spine" width="420">

## Targets and results

Figures come from the sign-off runs named in the last column, whose records are in [runs/runs.rst](runs/runs.rst). Slack is in ns, setup at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with extracted parasitics and 5% OCV.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sample clock, setup (partition) | 135 MHz, slack >= 0 | +0.176 ns in `func`, +17.27 ns in `shift` | ch-11, layout f397489 |
| Hold (partition) | slack >= 0 | +0.075 ns | ch-11, layout f397489 |
| Both clocks, setup (top, partitions as views) | 135 MHz and 100 MHz | +0.453 ns in `func`, +0.142 ns in `shift` | top-13, layout e611e46 |
| Hold (top) | slack >= 0 | +0.096 ns | top-13, layout e611e46 |
| Flat timing across the hierarchy | slack >= 0 | setup +0.070 ns, hold +0.084 ns (own script) | own check at c41b670 on the same layouts |
| Latency, event time to sample at the pins | at most 16, equal on all channels | 12 on every channel and kind of commit | bench `workload` |
| Dispatch rate in a due burst | 1000 per 1000 sample clocks | 1000 | bench `workload` |
| Sample-clock skew across the partitions | at most 0.7 ns | 0.505 ns over every sample-domain register, 0.143 ns over the partitions' registers | own check on the top-13 layout |
| Static IR drop | 1.5% per level | 0.054% (partition), 0.28% (top, with the partitions' power as a figure, estimate) | ch-11, top-13 |
| Power (workload, typical corner) | none | 18.0 mW a partition, 102.3 mW in all | ch-11, top-13 |
| DRC, LVS, antennas, router | clean | 0 markers, clean, 0, 0 at both levels | ch-11, top-13 |
| Mask-set rules | trunks on Metal4 and Metal5, padding, every fourth Metal5 track free | compliant at both levels | own compliance check on the ch-11 and top-13 layouts |
| Cells (partition, placed, no fill) | about 16,000 | 16,340 placed, 17,226 routed | ch-01, ch-11 |
| Cells (top's own, placed, no fill) | about 12,000 | 18,841 placed, 22,344 routed | top-02, top-13 |
| Utilization at the start | 52% partition, 54% top logic | 51.6% and 57.7% | own check at c41b670 |
| Coverage | 90% of lines and branches | 99.8% and 99.9% at the top, 100% in the partition | top-13, ch-11 |
| Mutants | 26 of 30 and 14 of 20 | top 28 of 30 and 19 of 20, partition 29 of 30 and 16 of 20 | top-13, ch-11 |

## What is closed and what is open

The RTL is frozen as of the passing sign-off runs below. From here on an RTL change needs a reason from a report, a review or a failing test, and coverage runs in CI. The outline at freeze joins the limits as a goal on each level's die area (763,500 um2 for the partition, 4,159,512 um2 for the top), as the plan's area section derives it.

The sign-off command gives SIGNOFF PASS at both levels: the partition in run ch-11 and the top in run top-13, each recorded in [runs/signoff.csv](runs/signoff.csv). That covers timing in both modes at all three corners, DRC, LVS, antennas, routing, the power grid, IR drop, power, equivalence with the RTL, crossings, the testbench on RTL and gate-level netlists, coverage and mutants. The project's own checks pass for the scan shift through every chain, the four-state reset check, flat timing, sample-clock skew, TopMetal2 spacing and the starting utilization.

The design is not signed off yet, because three of the project's own items are still open in [signoff/pending](signoff/pending):

- One `VSS` Metal1 rail segment in the centre of the top's spine carries 1.04 times the kit's DC current limit in the drop analysis of top-13 (the partition's worst is 22%). The top's grid now has a Metal4 bar pair halfway between its TopMetal1 pairs, and the flow's own drop analysis of that grid reads 72% (top-15).
- The floorplan check holds the placed top at 62.8% against the planned 54%.
- Top-13 has three clock-trunk segments below Metal4 on the nets into two partitions' clock pins, which were routed before such nets counted as trunks. The top routed under the new rule (top-15) has none.

The top's own logic is also larger than planned (22,344 routed cells against about 12,000), so the block holds about 91,000 cells against the 76,000 of the estimate. The cell count stays under the limit of 24,000 for the top, and the plan gives the measured figures.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the flow's tools, which are named and versioned in [tools/README.rst](tools/README.rst). Everything else is in this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the function at both levels (lock, design, testbench), mutants and coverage, the partition's flow through placement with its checks, equivalence of the placed netlist, early sign-off of both levels and the floorplan check |
| `make bench` | the testbench's eight runs on the RTL |
| `make top-gds` | both levels from RTL to GDS, with the partition's views |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command and the project's own checks; on a clean clone at 23:20 it rebuilt both levels and gave SIGNOFF PASS at each with the recorded figures; its own checks then found the current-density miss that is now listed |

The specification is in [doc/interface.rst](doc/interface.rst) and [doc/plan.rst](doc/plan.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), and the notes for chip integration in [doc/integration.rst](doc/integration.rst).
