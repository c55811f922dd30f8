#!/usr/bin/env python3
"""Growth of the top's own cells from synthesis to the routed layout, by class."""
import argparse
import collections
import re
import sys

STAGES = ["floorplan", "scan", "chains", "spares", "place", "cts", "groute", "droute", "eco", "final"]
SKIPPED_MASTERS = ("sg13g2_fill", "sg13g2_decap")
MACROS = ("dds_channel", "RM_")

# Cells that the layout steps add, by the name the step gives them
ADDED_KINDS = [
    ("input", "port buffer"),
    ("output", "port buffer"),
    ("control", "reset and scan_en trees"),
    ("clkbuf", "clock tree"),
    ("smp_clk_", "clock trunk"),
    ("fab_clk_", "clock trunk"),
    ("hold", "hold buffer"),
    ("spare_c", "spare cell"),
    ("partition_diode", "antenna diode"),
    ("port_diode", "antenna diode"),
    ("ANTENNA", "antenna diode"),
    ("remap", "restructured logic"),
    ("rebuffer", "repair buffer"),
    ("load", "repair buffer"),
    ("fanout", "repair buffer"),
    ("split", "repair buffer"),
    ("wire", "repair buffer"),
]

# Net groups, first match wins
GROUPS = [
    ("reset and scan_en trees", re.compile(r"^control_")),
    ("dispatch and samples (partitions)", re.compile(r"^u_chan\d$|^PIN smp_data")),
    ("electrode bus", re.compile(r"^u_ebus_|^PIN ebus_")),
    ("ring band", re.compile(r"^u_ring\.")),
    ("AHB side", re.compile(r"^u_ahb\.|^PIN ahb_")),
    ("timeline and snapshot", re.compile(r"^u_timeline\.|^u_snapshot\.|^u_lead\.")),
    ("resets and test", re.compile(r"^u_\w+_sync\.|^PIN (smp_rst_n|fab_rst_n|scan_en|test_mode|scan_|smp_sync)")),
]


def classify(ends, nets, by_inst, depth=4):
    """Group of a cluster by its ends, looking through unnamed synthesized logic to named cells."""
    frontier = set(ends)
    seen = set(ends)
    for _ in range(depth):
        for label, pattern in GROUPS:
            if any(pattern.search(end) for end in frontier if not end.startswith("_")):
                return label
        following = set()
        for end in frontier:
            if not end.startswith("_"):
                continue
            for net in by_inst.get(end, []):
                for other, pin in nets[net]:
                    name = "PIN " + pin if other == "PIN" else other
                    if name not in seen:
                        seen.add(name)
                        following.add(name)
        frontier = following
    return "other"


def read_inventory(path):
    cells = {}
    with open(path) as file:
        for line in file:
            name, master, area = line.split()
            if master.startswith(SKIPPED_MASTERS) or master.startswith(MACROS):
                continue
            cells[name] = (master, float(area))
    return cells


def read_nets(def_path):
    """Net name -> list of (instance or 'PIN', pin) from the DEF's NETS section."""
    nets = {}
    text = open(def_path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for entry in text[start:end].split("\n    - ")[1:]:
        head = entry.split("+", 1)[0]
        name = head.split()[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return nets


def kind_of(name, master):
    base = name.split(".")[-1]
    for prefix, kind in ADDED_KINDS:
        if base.startswith(prefix):
            return kind
    if master.startswith(("sg13g2_tielo", "sg13g2_tiehi")):
        return "tie cell"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inventories", required=True, help="folder with STAGE.insts files")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    args = parser.parse_args()

    stages = {}
    for stage in STAGES:
        try:
            stages[stage] = read_inventory(f"{args.inventories}/{stage}.insts")
        except FileNotFoundError:
            sys.exit(f"FAIL no inventory of stage {stage}")
    synth = stages["floorplan"]
    final = stages["final"]

    # FIRST STAGE OF EACH CELL
    born = {}
    for stage in STAGES:
        for name in stages[stage]:
            born.setdefault(name, stage)

    # SIZING AND SCAN SWAP
    scan_area = sum(stages["scan"][n][1] - synth[n][1] for n in synth if stages["scan"][n][0] != synth[n][0])
    scan_count = sum(1 for n in synth if stages["scan"][n][0] != synth[n][0])

    # CLASSES OF THE ROUTED CELLS
    rows = collections.OrderedDict()

    def add(kind, stage, area):
        key = (kind, stage)
        count, total = rows.get(key, (0, 0.0))
        rows[key] = (count + 1, total + area)

    for name, (master, area) in final.items():
        if name in synth:
            add("synthesized", "synthesis", synth[name][1])
            continue
        kind = kind_of(name, master) or "other added"
        add(kind, born[name], area)
    removed = [n for n in synth if n not in final]
    removed_area = sum(synth[n][1] for n in removed)
    removed_buffers = sum(1 for n in removed if synth[n][0].startswith("sg13g2_buf_"))
    kept = [n for n in synth if n in final]
    sizing = sum(final[n][1] - stages["scan"][n][1] for n in kept)

    # NET GROUPS OF THE ADDED BUFFERS
    nets = read_nets(args.def_path)
    by_inst = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, _ in pins:
            by_inst[inst].append(net)
    grouped = {"repair buffer", "hold buffer", "port buffer", "restructured logic"}
    added = {n for n in final if n not in synth and kind_of(n, final[n][0]) in grouped}
    seen = set()
    group_rows = collections.OrderedDict()
    for name in sorted(added):
        if name in seen:
            continue
        cluster, ends, todo = set(), set(), [name]
        while todo:
            inst = todo.pop()
            if inst in cluster:
                continue
            cluster.add(inst)
            for net in by_inst.get(inst, []):
                for other, pin in nets[net]:
                    if other in added:
                        todo.append(other)
                    elif other == "PIN":
                        ends.add("PIN " + pin)
                    else:
                        ends.add(other)
        seen |= cluster
        group = classify(ends, nets, by_inst)
        for inst in cluster:
            key = (group, kind_of(inst, final[inst][0]))
            count, total = group_rows.get(key, (0, 0.0))
            group_rows[key] = (count + 1, total + final[inst][1])

    # REPORT
    print("| class | stage | cells | area um2 |")
    print("|---|---|---|---|")
    total_cells = total_area = 0
    for (kind, stage), (count, area) in rows.items():
        print(f"| {kind} | {stage} | {count} | {area:.0f} |")
        total_cells += count
        total_area += area
    print(f"| scan swap ({scan_count} flops) | scan | 0 | {scan_area:.0f} |")
    print(f"| sizing of synthesized cells | placement to route | 0 | {sizing:.0f} |")
    print(f"| routed total | | {total_cells} | {total_area + scan_area + sizing:.0f} |")
    print(f"| synthesized cells removed ({removed_buffers} buffers) | | {len(removed)} | {removed_area:.0f} |")
    print(f"| synthesized netlist | | {len(synth)} | {sum(a for _, a in synth.values()):.0f} |")
    print()
    print("| net group | class | cells | area um2 |")
    print("|---|---|---|---|")
    for (group, kind), (count, area) in sorted(group_rows.items()):
        print(f"| {group} | {kind} | {count} | {area:.0f} |")


if __name__ == "__main__":
    main()
