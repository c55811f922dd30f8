#!/usr/bin/env python3
"""Power of each level by class of cell, from the per-instance report of the power analysis."""
import argparse
import collections
import re
import sys
from pathlib import Path

CLASSES = [
    ("registers_enable", "registers with a load enable"),
    ("registers_plain", "registers without a load enable"),
    ("registers_gated", "registers behind a clock gate"),
    ("clock_gates", "clock gates"),
    ("clock_tree", "clock tree buffers"),
    ("logic", "logic"),
    ("other_buffers", "other buffers"),
    ("hold", "hold cells"),
    ("srams", "SRAMs"),
    ("partition_outputs", "top nets driven by the partitions"),
    ("spares", "spare cells"),
    ("physical", "fill, decap and antenna cells"),
]
KINDS = ("memory", "block", "clock_gate", "sequential", "buffer", "inverter", "logic", "physical")

# Register names end in the synthesis cell kind, e.g. amplitude[0]$_DFFE_PN0P_.
REGISTER_KIND = re.compile(r"\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE|DLATCH|DLATCHSR)_([NP01]+)_$")
ENABLED_KINDS = {"DFFE", "SDFFE", "SDFFCE", "DFFSRE", "ALDFFE"}
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")
SYNTHESIS_NAME = re.compile(r"^_\d+_$|[.$\[]")
DELAY_MASTER = re.compile(r"_dlygate")
HOLD_NAME = re.compile(r"^hold\d+$")
SPARE_NAME = re.compile(r"^spare_")
# Restructured logic from the layout's repair keeps the function of the cells it replaced.
RESTRUCTURED_NAME = re.compile(r"^remap\d+$")
ANNOTATION_LINE = re.compile(r"^(\S+)\s+(\d+)$")
WINDOW_LINE = re.compile(r"^POWER WINDOW ([0-9.]+) ns, (\w+) period ([0-9.]+) ns, (\d+) edges$")


def fail(message):
    raise SystemExit(f"FAIL power breakdown: {message}")


def clean(name):
    """Instance and net names without the escapes that some reports put before brackets."""
    return name.replace("\\", "")


# INPUT FILES

def read_tsv(path, fields):
    if not path.is_file():
        fail(f"missing file {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split("\t")
        if len(parts) != fields:
            fail(f"{path}:{number}: expected {fields} fields, read {len(parts)}: {line[:120]!r}")
        rows.append([clean(part) for part in parts])
    if not rows:
        fail(f"{path} is empty")
    return rows


NUMBER = r"(-?[0-9.]+(?:e[-+]?\d+)?)"
POWER_HEADER = [re.compile(r"^\s*(Group\s+)?Internal\s+Switching\s+Leakage\s+Total$"),
                re.compile(r"^\s*Power\s+Power\s+Power\s+Power \(Watts\)$"),
                re.compile(r"^-+$")]
INSTANCE_ROW = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)$")
GROUP_ROW = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[0-9.]+%$")
SHARE_ROW = re.compile(r"^\s*[0-9.]+%\s+[0-9.]+%\s+[0-9.]+%$")


def report_lines(path):
    """Lines of a power report other than its table heads, each with its number."""
    if not path.is_file():
        fail(f"missing file {path}")
    lines = [(number, line.rstrip()) for number, line in enumerate(path.read_text().splitlines(), 1)]
    return [(number, line) for number, line in lines
            if line.strip() and not any(head.match(line) for head in POWER_HEADER)]


def read_instances(path):
    power = {}
    for number, line in report_lines(path):
        match = INSTANCE_ROW.match(line)
        if not match:
            fail(f"{path}:{number}: unknown line {line[:120]!r}")
        name = clean(match.group(5))
        if name in power:
            fail(f"{path}: {name} is listed twice")
        power[name] = tuple(float(match.group(index)) for index in range(1, 5))
    if not power:
        fail(f"{path} lists no instance")
    return power


def read_total(path):
    total = None
    for number, line in report_lines(path):
        match = GROUP_ROW.match(line)
        if match and match.group(1) == "Total":
            total = tuple(float(match.group(index)) for index in range(2, 6))
        elif not match and not SHARE_ROW.match(line):
            fail(f"{path}:{number}: unknown line {line[:120]!r}")
    if total is None:
        fail(f"{path} has no Total row")
    return total


def read_annotation(path):
    if not path.is_file():
        fail(f"missing file {path}")
    counts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = ANNOTATION_LINE.match(line.strip())
        if not match:
            fail(f"{path}:{number}: unknown line {line!r}")
        counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        fail(f"{path} has no line of unannotated pins")
    return counts


def read_workload(path, accepted):
    """The window and clock of the workload run, which must pass or fail only on accepted lines."""
    if not path.is_file():
        fail(f"missing workload log {path}")
    lines = path.read_text().splitlines()
    windows = [WINDOW_LINE.match(line) for line in lines if line.startswith("POWER WINDOW")]
    if len(windows) != 1 or windows[0] is None:
        fail(f"{path} has no single readable POWER WINDOW line, so the run did not reach its end")
    verdicts = [line for line in lines if re.match(r"^BENCH (PASS|FAIL)", line)]
    if not verdicts:
        fail(f"{path} has no bench verdict")
    failures = [line for line in lines if line.startswith("FAIL ")]
    refused = [line for line in failures if not any(text in line for text in accepted)]
    if verdicts[-1] != "BENCH PASS" and (refused or not failures):
        fail(f"the workload run failed: {(refused or verdicts)[0]}")
    window = windows[0]
    return {
        "end_ns": float(window.group(1)),
        "clock": window.group(2),
        "period_ns": float(window.group(3)),
        "edges": int(window.group(4)),
        "verdict": verdicts[-1],
        "accepted": [line for line in failures if line not in refused],
    }


# NETLIST

class Level:
    def __init__(self, folder, name):
        self.name = name
        self.master = {}
        self.kind = {}
        for instance, master, kind in read_tsv(folder / "cells.tsv", 3):
            if kind not in KINDS:
                fail(f"{folder / 'cells.tsv'}: {instance} ({master}) has no Liberty cell of a known kind ({kind})")
            self.master[instance] = master
            self.kind[instance] = kind

        self.pins = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for instance, pin, direction, clock, net in read_tsv(folder / "pins.tsv", 5):
            if instance not in self.master:
                fail(f"{folder / 'pins.tsv'}: pin {instance}/{pin} of an instance that cells.tsv does not list")
            self.pins[instance].append((pin, direction, clock == "1", net))
            if net == "-":
                continue
            if direction == "output":
                self.driver[net] = (instance, pin)
            elif direction == "input":
                self.loads[net].append((instance, pin))

        self.output_ports = set()
        self.port_net = {}
        for port, direction, net in read_tsv(folder / "ports.tsv", 3):
            self.port_net[port] = net
            if direction == "input" and net != "-":
                self.driver.setdefault(net, (None, port))
            elif direction == "output" and net != "-":
                self.output_ports.add(net)

    def input_nets(self, instance, clock=None):
        return [net for pin, direction, is_clock, net in self.pins[instance]
                if direction == "input" and net != "-" and (clock is None or is_clock == clock)]

    def output_nets(self, instance):
        return [net for pin, direction, is_clock, net in self.pins[instance] if direction == "output" and net != "-"]


# CLASSES

def unit_of(name, level):
    """RTL instance of a register or macro: its path up to the first u_ instance, else the level."""
    parts = name.split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return level


def bank_of(name):
    base = REGISTER_KIND.sub("", name)
    return TRAILING_INDEX.sub("", base)


def trace_clock(level, sources):
    """Cells on the clock nets, the first clock gate above each clock pin, and each tree cell's gate.

    The clock nets are followed from the constraints' clock ports through buffers, inverters and the
    clock inputs of clock gates. Cells that they drive and that drive nothing stay in the tree, as
    their inputs still switch with the clock."""
    above = {}
    queue = []
    for port in sources:
        net = level.port_net.get(port)
        if net is None:
            fail(f"{level.name}: the clock source {port} is no port of the level")
        above[net] = (None, port)
        queue.append(net)

    tree = {}
    gate_of = {}
    while queue:
        net = queue.pop()
        gate, root = above[net]
        for load, pin in level.loads[net]:
            kind = level.kind[load]
            clock_pin = any(name == pin and is_clock for name, _, is_clock, _ in level.pins[load])
            if kind in ("buffer", "inverter"):
                if load in tree:
                    continue
                tree[load] = gate if gate else f"{root} root"
                following = (gate, root)
            elif kind == "clock_gate" and clock_pin:
                gate_of[load] = gate
                following = (load, root)
            else:
                if clock_pin:
                    gate_of[load] = gate
                continue
            for output in level.output_nets(load):
                if output not in above:
                    above[output] = following
                    queue.append(output)
    if not gate_of:
        fail(f"{level.name}: no clock pin is reached from the clock ports {' '.join(sources)}")
    return set(tree), gate_of, tree


def logic_unit(level, instance, endpoint_unit):
    """Unit of a logic cell: the one owning most of the registers, macros and ports that its outputs reach."""
    seen = {instance}
    queue = [instance]
    reached = collections.Counter()
    ends = set()
    while queue:
        current = queue.pop()
        for net in level.output_nets(current):
            if net in level.output_ports and ("port", net) not in ends:
                ends.add(("port", net))
                reached["output ports"] += 1
            for load, _ in level.loads[net]:
                unit = endpoint_unit.get(load)
                if unit is not None:
                    if load not in ends:
                        ends.add(load)
                        reached[unit] += 1
                elif load not in seen:
                    seen.add(load)
                    queue.append(load)
    if not reached:
        return None
    return sorted(reached.items(), key=lambda item: (-item[1], item[0]))[0][0]


def classify(level, sources):
    tree, gate_of, tree_group = trace_clock(level, sources)
    classes = {}
    groups = {}
    gated = collections.Counter()
    gated_enable = 0

    endpoint_unit = {}
    for instance, kind in level.kind.items():
        if kind in ("sequential", "clock_gate", "memory"):
            endpoint_unit[instance] = unit_of(REGISTER_KIND.sub("", instance), level.name)
        elif kind == "block":
            endpoint_unit[instance] = instance

    for instance, kind in level.kind.items():
        master = level.master[instance]
        if kind == "physical":
            classes[instance], groups[instance] = "physical", master
        elif kind == "block":
            classes[instance], groups[instance] = "partition_outputs", instance
        elif kind == "memory":
            classes[instance], groups[instance] = "srams", instance
        elif SPARE_NAME.match(instance):
            classes[instance], groups[instance] = "spares", master
        elif kind == "clock_gate":
            classes[instance], groups[instance] = "clock_gates", instance
        elif kind == "sequential":
            match = REGISTER_KIND.search(instance)
            if not match:
                fail(f"{level.name}: register {instance} ({master}) has no synthesis cell kind in its name")
            groups[instance] = bank_of(instance)
            if gate_of.get(instance):
                classes[instance] = "registers_gated"
                gated[gate_of[instance]] += 1
                gated_enable += match.group(1) in ENABLED_KINDS
            elif match.group(1) in ENABLED_KINDS:
                classes[instance] = "registers_enable"
            else:
                classes[instance] = "registers_plain"
        elif instance in tree:
            classes[instance], groups[instance] = "clock_tree", tree_group[instance]
        elif DELAY_MASTER.search(master) or HOLD_NAME.match(instance):
            classes[instance], groups[instance] = "hold", f"{re.sub(r'[0-9_]+$', '', instance)} {master}"
        elif kind == "buffer" or (kind == "inverter" and not SYNTHESIS_NAME.search(instance)
                                  and not RESTRUCTURED_NAME.match(instance)):
            classes[instance], groups[instance] = "other_buffers", re.sub(r"(_?\d+)+", "", instance)
        else:
            unit = logic_unit(level, instance, endpoint_unit)
            # A cell that drives nothing but is named after its RTL instance (a revision bit's spare
            # tie cell) belongs to that instance's unit.
            if unit is None and "." in instance:
                unit = unit_of(instance, level.name)
            if unit is None:
                fail(f"{level.name}: cannot classify {instance} ({master}, {kind}): its outputs reach no register, "
                     "macro or port")
            classes[instance], groups[instance] = "logic", unit
    return classes, groups, gated, gated_enable


# REPORTS

def mw(watts):
    """Milliwatts, with the small negative internal power of antenna diodes shown as zero."""
    value = watts * 1e3
    return 0.0 if abs(value) < 5e-5 else value


def level_command(args):
    folder = Path(args.data)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    workload = read_workload(Path(args.workload), args.accept_failure)
    annotation = read_annotation(folder / "annotation.rpt")
    pins = sum(annotation.values())
    annotated = pins - annotation["unannotated"]
    share = 100.0 * annotated / pins if pins else 0.0
    if share < args.min_annotated:
        fail(f"{args.level}: {annotated} of {pins} pins ({share:.1f}%) have activity from the dump, "
             f"under {args.min_annotated:.0f}%")
    clock_rows = read_tsv(folder / "clocks.tsv", 3)
    clocks = {name: float(period) for name, period, _ in clock_rows}
    sources = sorted({port for _, _, ports in clock_rows for port in ports.split()})
    if workload["clock"] not in clocks:
        fail(f"{args.level}: the constraints have no clock {workload['clock']}")
    period = clocks[workload["clock"]]
    if abs(workload["period_ns"] - period) > 0.01 * period:
        fail(f"{args.level}: the workload ran {workload['clock']} at {workload['period_ns']} ns, "
             f"the constraints at {period} ns")

    level = Level(folder, args.level)
    power = read_instances(folder / "instances.rpt")
    missing = sorted(set(level.master) - set(power))
    extra = sorted(set(power) - set(level.master))
    if missing or extra:
        fail(f"{args.level}: the power report and the cell list differ ({len(missing)} instances without power, "
             f"first {missing[:1]}; {len(extra)} unknown, first {extra[:1]})")
    total = read_total(folder / "power.rpt")
    summed = sum(figures[3] for figures in power.values())
    if abs(summed - total[3]) > 0.001 * total[3]:
        fail(f"{args.level}: the instances add up to {mw(summed):.3f} mW, the design total is {mw(total[3]):.3f} mW")

    classes, groups, gated, gated_enable = classify(level, sources)

    by_class = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in CLASSES}
    by_group = collections.defaultdict(lambda: [0, 0.0])
    with open(out / "instances.tsv", "w") as file:
        file.write("instance\tmaster\tclass\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for instance in sorted(level.master):
            figures = power[instance]
            key = classes[instance]
            row = by_class[key]
            row[0] += 1
            for index in range(4):
                row[index + 1] += figures[index]
            group = by_group[(key, groups[instance])]
            group[0] += 1
            group[1] += figures[3]
            file.write("\t".join([instance, level.master[instance], key, groups[instance]]
                                 + [f"{value:.6e}" for value in figures]) + "\n")

    with open(out / "breakdown.tsv", "w") as file:
        file.write("class\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for key, _ in CLASSES:
            row = by_class[key]
            file.write("\t".join([key, str(row[0])] + [f"{mw(value):.4f}" for value in row[1:]]) + "\n")
        file.write("\t".join(["total", str(len(power))] + [f"{mw(value):.4f}" for value in total]) + "\n")

    with open(out / "groups.tsv", "w") as file:
        file.write("class\tgroup\tcells\ttotal_mw\n")
        for (key, group), (count, watts) in sorted(by_group.items(), key=lambda item: (item[0][0], -item[1][1])):
            file.write(f"{key}\t{group}\t{count}\t{mw(watts):.4f}\n")

    inputs = (folder / "inputs.txt").read_text().splitlines() if (folder / "inputs.txt").is_file() else []
    if not inputs:
        fail(f"missing file {folder / 'inputs.txt'}")
    lines = [f"Power of {args.level} by class, typical corner"]
    lines += [f"  {line}" for line in inputs]
    lines.append(f"  workload {args.workload}: {workload['end_ns']:.0f} ns, {workload['clock']} at "
                 f"{workload['period_ns']} ns ({workload['edges']} edges), {workload['verdict']}")
    lines += [f"  accepted bench failure: {line}" for line in workload["accepted"]]
    lines.append("  activity: " + ", ".join(f"{source} {count}" for source, count in sorted(annotation.items()))
                 + f" pins ({share:.1f}% from the dump)")
    lines.append("")
    lines.append(f"{'class':<36} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>6}")
    for key, label in CLASSES:
        row = by_class[key]
        if key == "partition_outputs" and row[0] == 0:
            continue
        lines.append(f"{label:<36} {row[0]:>7} {mw(row[1]):>9.3f} {mw(row[2]):>9.3f} {mw(row[3]):>9.4f} "
                     f"{mw(row[4]):>9.3f} {100 * row[4] / total[3]:>5.1f}%")
    lines.append(f"{'total':<36} {len(power):>7} {mw(total[0]):>9.3f} {mw(total[1]):>9.3f} {mw(total[2]):>9.4f} "
                 f"{mw(total[3]):>9.3f}")
    lines.append(f"Of the registers behind a clock gate, {gated_enable} keep a load enable of their own.")
    lines.append("")
    for key, label in CLASSES:
        members = sorted(((group, values) for (name, group), values in by_group.items() if name == key),
                         key=lambda item: -item[1][1])
        if not members:
            continue
        shown = members if key == "logic" else members[:5]
        title = "logic by unit" if key == "logic" else f"{label}, largest {len(shown)} of {len(members)}"
        lines.append(title)
        for group, (count, watts) in shown:
            extra = f", {gated[group]} flops gated" if key == "clock_gates" else ""
            lines.append(f"  {group:<52} {count:>6} cells{extra} {mw(watts):>9.3f} mW")
        lines.append("")
    (out / "report.txt").write_text("\n".join(lines))
    print("\n".join(lines))


def read_breakdown(folder):
    rows = {}
    path = Path(folder) / "breakdown.tsv"
    table = read_tsv(path, 6)
    if table[0] != ["class", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]:
        fail(f"{path} has no header")
    for row in table[1:]:
        try:
            rows[row[0]] = (int(row[1]), float(row[5]))
        except ValueError:
            fail(f"{path}: unreadable row {row}")
    for key in [key for key, _ in CLASSES] + ["total"]:
        if key not in rows:
            fail(f"{path} has no row for {key}")
    return rows


def summary_command(args):
    partition = read_breakdown(args.partition)
    top = read_breakdown(args.top)
    copies = args.copies
    lines = [f"Power by class, typical corner, {args.name}: the block is the top's own cells and {copies} partitions",
             "",
             f"{'class':<36} {'partition':>18} {'top':>18} {'block mW':>9}"]
    for key, label in CLASSES + [("total", "total")]:
        part_cells, part_mw = partition[key]
        top_cells, top_mw = top[key]
        block = top_mw + copies * part_mw
        lines.append(f"{label:<36} {part_cells:>6} {part_mw:>8.3f} mW {top_cells:>6} {top_mw:>8.3f} mW {block:>9.3f}")
    for reference in args.reference:
        try:
            label, part_ref, block_ref = reference.split(":")
            part_ref, block_ref = float(part_ref), float(block_ref)
        except ValueError:
            fail(f"reference {reference!r} is not LABEL:PARTITION_MW:BLOCK_MW")
        part_mw = partition["total"][1]
        block = top["total"][1] + copies * part_mw
        lines.append("")
        lines.append(f"{label}: partition {part_ref:.3f} mW, block {block_ref:.3f} mW; "
                     f"here {100 * (part_mw - part_ref) / part_ref:+.1f}% and {100 * (block - block_ref) / block_ref:+.1f}%")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    level = commands.add_parser("level")
    level.add_argument("--level", required=True)
    level.add_argument("--data", required=True, help="folder written by power_breakdown.tcl")
    level.add_argument("--workload", required=True, help="log of the workload run")
    level.add_argument("--accept-failure", action="append", default=[],
                       help="text of a bench failure that leaves the activity usable")
    level.add_argument("--min-annotated", type=float, default=95.0)
    level.add_argument("--out", required=True)
    summary = commands.add_parser("summary")
    summary.add_argument("--name", required=True)
    summary.add_argument("--partition", required=True)
    summary.add_argument("--top", required=True)
    summary.add_argument("--copies", type=int, default=4)
    summary.add_argument("--reference", action="append", default=[], help="LABEL:PARTITION_MW:BLOCK_MW")
    summary.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "level":
        level_command(args)
    else:
        summary_command(args)


if __name__ == "__main__":
    sys.exit(main())
