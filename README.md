# Trestle-DDS

Trestle-DDS is the RF sequencing core of a trapped-ion control chip, built from RTL to GDS in IHP SG13G2. A host on the AHB-Lite fabric pushes timestamped events into a 256-entry ring. A timeline on the 135 MHz sample clock hands each event to one of four channel partitions ahead of its time, and each channel applies it on its exact cycle. Every channel sums two phase-coherent tones, each with a 32-bit accumulator, a quarter-wave sine table with linear correction, an amplitude multiply and an interpolated pulse envelope, into one 16-bit sample per clock for an external DAC. The block also carries the neighbouring electrode-waveform block's 96-bit bus across the die.

The design has two levels: the channel partition `dds_channel`, hardened once and placed four times, and the top `dds_top` with the AHB slave, the ring, the timeline and the bus slices. It holds 15 SRAMs.

<img src="runs/dds_top_2_1_routed.png" alt="Routed top level of release 2.1: four channel partitions about the horizontal spine" width="420">

## Targets and results

Release 2.1 is the current design: release 2.0's base layer with a metal-only revision of the top, in which `IRQ_STATUS[5]` is a ring-low event that a write of 1 clears and `ID` reads 0x0DD5_0201. The partition is release 2.0's. The figures come from the recorded runs ch-24, top-33 and eco-09, made by `make signoff RECORD=1` on a clean checkout of 16dd85a; the commits after it add records, documents and pictures only. The records are [runs/runs.rst](runs/runs.rst) and [runs/025_release_2_1.rst](runs/025_release_2_1.rst), which compares release 2.1 with release 2.0. Slack is in ns, setup at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with extracted parasitics and 5% OCV.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock, setup (partition) | 135 MHz, slack >= 0 | +0.360 in `func`, +17.68 in `shift` | ch-24 |
| Hold (partition) | slack >= 0 | +0.090 | ch-24 |
| Both clocks, setup (top, partitions as views) | 135 MHz and 100 MHz | +0.766 in `func` (`fab_clk`, the worst), output setup +0.594 (`smp_data`); +1.019 in `shift`, recovery +0.703 | eco-09 |
| Hold (top) | slack >= 0 | +0.083 | eco-09 |
| Flat timing across the hierarchy | slack >= 0 | `smp_clk` setup +0.28, hold +0.08; `fab_clk` +0.78, +0.09 (own check) | ch-24 and eco-09 |
| New paths of the metal change | slack >= 0 | worst setup +1.007 (`ahb_hwdata[5]` to `hrdata[5]`), worst hold +0.235 (`make eco-paths`) | eco-09 |
| Latency, event time to sample at the pins | at most 16, equal on all channels | 12 on every channel and kind of commit | bench `workload`, `restart` |
| Dispatch rate in a due burst | 1000 per 1000 sample clocks | 1000 | bench `workload` |
| Sample-clock skew across the partitions | at most 0.7 ns | 0.648 ns at the slow corner and 0.277 ns at the fast one, over every sample-domain register (own check) | eco-09 |
| Static IR drop | 1.5% per level | 0.056% (partition), 0.159% (top, with the partitions' power as a figure, estimate) | ch-24, eco-09 |
| Current density | the kit's DC limits | worst 24% (partition) and 43% (top) of the limit (own check) | ch-24, eco-09 |
| Power (workload, typical corner) | none | 18.7 mW a partition, 102.8 mW in all | ch-24, eco-09 |
| DRC, LVS, antennas, router | clean | 0 markers, clean, 0, 0 at both levels | ch-24, eco-09 |
| Mask-set rules | trunks on Metal4 and Metal5, padding, every fourth Metal5 track free | compliant at both levels (own check) | ch-24, eco-09 |
| Metal-only change | cells added, removed, resized and moved 0; only Metal1 to Metal4 and Via1 to Via3 change | 0, 0, 0, 0; 15 nets rerouted of the patch's 16; masks cut again Via1, Metal2, Via2, Metal3, Via3, Metal4 (`make mask-compare`) | eco-09 |
| `ID` | 0x0DD5_0201 | 0x0DD5_0201 on the routed netlist (bench `ahb`, `ring_low_event`) | eco-09 |
| Spare cells | 1% to 2% of the cell area, every logic cell within about 140 um of a cluster | 1.61% in the partition and 1.70% at the top; worst distance 137.4 and 135.1 um; 38 of 39 top clusters complete after the change (spare-cell check) | ch-24, eco-09 |
| Outline and pins | release 1.0's | both abstracts of both releases equal release 1.0's: 126 and 384 pins, 575 and 1,282 obstruction shapes (`make compare-abstracts`) | ch-24, top-33, eco-09 |
| Cells (partition, routed, no fill) | about 16,000 | 17,570 | ch-24 |
| Cells (top's own, routed, no fill) | about 12,000 | 22,014, as release 2.0 | eco-09 |
| Utilization placed | at most 62% and 60% (plan) | 55.0% and 59.4% (floorplan check) | ch-24, top-33 |
| Coverage | 90% of lines and branches | 99.8% and 99.9% at the top, 100% in the partition | eco-09, ch-24 |
| Mutants | 85% of all and 70% of control mutants | top 27 of 30 and 19 of 20, partition 29 of 30 and 16 of 20 | eco-09, ch-24 |

## Releases

| Release | Commit | What it is | Rebuilt by |
|---|---|---|---|
| 1.0 | 4ce1e44 | first base layer, layouts of ch-14 and top-24 | a clean clone at 4ce1e44: `make signoff RECORD=1`, then `make handoff` |
| 1.1 | fe33689 | `RING_LOW` as an ECO on release 1.0's routed top | a clean clone at fe33689: `make signoff RECORD=1` (both levels and the ECO), then `make handoff` (the views of both releases) |
| 2.0 | 9b19fb0 | second base layer with spares and revision bits | a clean clone at 9b19fb0: `make signoff RECORD=1`, then `make handoff`; or the head, which rebuilds the same layouts (DEF md5 639a7b24 and 1780a88e) |
| 2.1 | the commit titled "Release 2.1" | the ring-low event and minor revision 0x01, in metal on release 2.0's routed top | a clean clone at that commit: `make signoff RECORD=1` (release 2.0's levels, then the metal change), then `make handoff` (release 2.0's views) and `make handoff-eco` (release 2.1's top views) |

A release is rebuilt in a clean clone beside the lock folder, so that `signoff run --release` can compare the lock. The head builds release 2.0's base layer from `rtl/`, which the lock holds whole at release 2.0, and release 2.1 from it: the RTL, testbench and model changes of release 2.1 are patches under `eco/`, which `make eco-src` applies with no fuzz to a copy in `build/eco/src`, and `signoff/dds_top_eco.toml`, which includes the locked top limits unchanged, reads that copy.

## Release 2.1

The metal change is written before any layout as the patch list [eco/metal.txt](eco/metal.txt): the seven spares of cluster 011 beside the AHB slave that it uses, each pin whose net changes with the old and the new net, the new nets, the nets cut below Metal5 and the nets that are routed. The spare flop becomes the event register with its clock, reset, scan enable and chain place kept; an inverter, `mux2`, `a22oi` and `nand2` make its next value, and an `a21oi` and `xnor2` its read term. Revision bit 0's net and its tie-high's one-pin net swap cells, so that neither is left unconnected. [runs/025_release_2_1.rst](runs/025_release_2_1.rst) gives the mapping and why.

Scripted stages (`mk/eco_flow.mk`) apply it to release 2.0's routed top, which the head rebuilds to the byte. The pin moves take the keep flag off only the cells and nets they touch, and give it back at once. Each departing load is cut off its net at its via, with the dead branch below Metal5, and the rest stays as a stub. The router then adds wire on Metal2 to Metal4 to the patch's nets in a copy in which every other wire is fixed, and that wire is taken back by name, so no existing wire is ripped up or rerouted. No cell is added, removed, moved or resized, and fill stays.

On the clean checkout of 16dd85a, `make signoff RECORD=1` gave SIGNOFF PASS for the partition (ch-24), release 2.0's top (top-33) and release 2.1's top (eco-09), with every project check passing: 23 steps, 57 min 37 s. The checks on release 2.1 are flat timing, skew, compliance, TopMetal2 spacing, current density and clock slew (`make eco-own-checks`), scan shift through every chain with the spare flop on chain 11 and the four-state check (`make eco-gate-checks`), the spare-cell check with the used list (`make check-spares-eco`), the wire comparison with release 2.0 (`make eco-wires`), the mask comparison (`make mask-compare`), routed equivalence with the patched RTL (`make equiv-eco-top`) and the new bench checks on release 2.0's RTL, where each must fail (`make test-eco-bench`). Each has a failing case in `make signoff`. `make handoff`, `make handoff-eco`, `make handoff-readback` and `make test-handoff` passed in the same checkout, with every abstract equal to release 1.0's lists, and `signoff run --release` passed on all three configurations with the lock and the record compared:

```
SIGNOFF PASS dds_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS dds_top: 31 passed; not applicable: frozen, rebuilt, faults
SIGNOFF PASS dds_top_eco: 32 passed; not applicable: rebuilt, faults
```

Release 2.1 against release 2.0, in ns (more in record 025):

| Figure | Release 2.0 (top-33) | Release 2.1 (eco-09) |
|---|---|---|
| top `func` setup, slow | +0.838 | +0.766 |
| top output setup (`smp_data`) | +0.594 | +0.594 |
| top hold, fast | +0.083 | +0.083 |
| flat `fab_clk` setup | +0.85 | +0.78 |
| cells, cell area | 22,014, 398,936 um2 | 22,014, 398,936 um2 |
| wire length, vias | 1,555,058 um, 169,044 | 1,555,619 um, 169,092 |
| masks changed against release 2.0 | none, the base | Via1, Metal2, Via2, Metal3, Via3, Metal4 |
| power, workload (estimate) | 102.8 mW | 102.8 mW |

The worst fabric path moved to `ahb_haddr[3]` to `hrdata[27]`, whose cells and wire are unchanged: a net of it with a 0.6 ns slew gains 2.6 fF beside the new wire.

## What is closed and what is open

All three configurations give SIGNOFF PASS, every project check that `make signoff` runs passes and fails its bad input, and `signoff/pending` is empty. Every routed netlist is proved equal to its RTL by the equivalence checker, release 2.1's to the patched copy. The abstracts of both releases equal release 1.0's pin by pin and shape by shape (`make compare-abstracts`), and release 2.0's top views read back into a chip within 0.05 ns of the routed top at every port but two excused reset ports (`make handoff-readback`).

Known weaknesses, listed in the records:

- The mutant draw of release 2.1 holds no mutant of the ring-low event. Thirteen hand faults of it (`make test-eco-mutants`, in CI) are each caught by the bench's `ring_low_event` run. Four top mutants survive as in release 2.0: three are equivalent and the fourth differs only while the ring is closed. The partition's control draw is 16 of 20.
- The bench cannot see the flag in every cycle of its walks, so about 15 reads and 85 `ahb_irq` cycles a run are left unchecked, and `fab_rst_n` in mid-traffic has no pops in flight.
- The mask comparison judges merged geometry, so a change that leaves a layer's merged area the same is not seen.
- Near the slave, the nearest unused spare of the seven used types is now up to 243 um away, against about 140 um elsewhere.
- The bench's internal probes run in `make bench` and CI but not in sign-off's bench or its mutants, and with `LEAD` at 16 the spacing rule is checked behind up to 9 table writes.
- The top's IR drop and power count each partition's power as a figure, so they are estimates.
- Release 2.0's balance of the top's sample registers stays: they sit 83 ps after the partitions' registers, hold repair took 308 buffers and top hold is +0.083.
- The read-back excuses `fab_rst_n` and `smp_rst_n`, whose worst paths are bounds that ignore the clock latency inside the block.

The block holds 92,294 routed cells, 22,014 at the top and 17,570 in each partition.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the flow's tools, which are named and versioned in [tools/README.rst](tools/README.rst). Everything else is in this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command: the testbench with its probes and the failing copies of its spacing, ring-low and `ID` runs, release 2.1's patched copy with its bench, its new checks failing on release 2.0's RTL and its hand faults, sign-off of the function of all three configurations (lock, design, testbench), mutants and coverage, the timeline proof and its failing case, the partition's flow through placement with its spare cells and checks, equivalence of the placed netlist, early sign-off of both levels and the floorplan check; 14 min 42 s on a clean clone of 16dd85a while a whole sign-off ran beside it |
| `make bench` | the testbench's thirteen runs on the RTL in the simulator, with its internal probes (`make bench-verilator` runs them in Verilator) |
| `make formal-timeline` | the proof of the timeline's 48-bit time sums and apply-now flag |
| `make top-gds` | both levels from RTL to GDS, with the partition's views |
| `make signoff` | both levels from the checkout to GDS and release 2.1's metal change, then the sign-off command on all three configurations, the project's own checks, the gate-level checks, the spare-cell checks, the wire and mask comparisons and the equivalence of every routed netlist with its RTL; the recording run for release 2.1 took 58 minutes on a clean checkout (19:32 to 20:30) |
| `make eco-final eco-gds` | release 2.1's metal change on release 2.0's routed top, in `build/eco`; `make eco-wires`, `make eco-paths`, `make mask-compare` and `make eco-pictures` judge and draw it |
| `make handoff-eco` | release 2.1's top views in `build/handoff_2.1`, with the patch list, the RTL patch, the masks to be cut again, the wire comparison, the spares used and remaining and the revision bits |
| `make handoff` | the hand-off views of both levels in `build/handoff`, from their routed layouts: GDS, abstract, timing views at three corners, SPEF, netlists, constraints, rules, compliance, scan chains, spare-cell and revision-bit lists and a manifest, with the abstract and constraint checks and the comparison of both abstracts with release 1.0's; `make handoff-readback` times a chip around the top through its abstract and views |
| `make check-spares` | the spare-cell check on both routed layouts; `make spare-pictures` draws the clusters and their reach |
| `make top-growth` | the top's cells by class, stage and net group, from synthesis to the routed layout |

The specification is in [doc/interface.rst](doc/interface.rst) and [doc/plan.rst](doc/plan.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), and the notes for chip integration in [doc/integration.rst](doc/integration.rst).
