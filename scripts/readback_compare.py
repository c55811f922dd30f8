#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

GROUPS = [
    ("AHB-Lite inputs", "input", ["ahb_*"]),
    ("AHB-Lite outputs", "output", ["ahb_*"]),
    ("fab_rst_n", "input", ["fab_rst_n"]),
    ("electrode bus inputs", "input", ["ebus_in_data*", "ebus_in_valid", "ebus_out_ready"]),
    ("electrode bus outputs", "output", ["ebus_out_data*", "ebus_out_valid", "ebus_in_ready"]),
    ("smp_data", "output", ["smp_data*"]),
    ("smp_sync", "input", ["smp_sync"]),
    ("smp_rst_n", "input", ["smp_rst_n"]),
    ("scan_in", "input", ["scan_in*"]),
    ("scan_out", "output", ["scan_out*"]),
]
SKIPPED = {"smp_clk", "fab_clk", "scan_en", "test_mode", "VDD", "VSS"}


def read_ports(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL read-back: {path} is missing")
    ports = {}
    references = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "port" and words[1] not in SKIPPED:
            ports[words[1]] = (words[2], float(words[3]), float(words[4]))
        elif words and words[0] == "reference":
            references[words[1]] = words[2:]
    return ports, references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tolerance", type=float, default=0.05, help="ns by which the views may read better than the block")
    parser.add_argument("--excused", nargs="*", default=[], help="PORT=REASON, a port whose difference the views cannot avoid")
    parser.add_argument("--views", default="chip", help="prefix of the ports files timed through the views")
    parser.add_argument("--both-ways", action="store_true", help="fail on a difference either way")
    parser.add_argument("--what", default="its views", help="what the second timing goes through, for the verdict")
    args = parser.parse_args()

    excused = dict(entry.split("=", 1) for entry in args.excused)
    checks = [("setup", "slow", 1), ("hold", "fast", 2)]
    tables = []
    failures = []
    lines = []
    for check, corner, column in checks:
        own, references = read_ports(os.path.join(args.folder, f"own_{corner}.ports"))
        chip, _ = read_ports(os.path.join(args.folder, f"{args.views}_{corner}.ports"))
        for clock, (pin, early, late, mean) in sorted(references.items()):
            lines.append(f"{corner}: {clock} budgets count from {pin}, early {float(early):.3f} ns, late {float(late):.3f} ns (mean of the registers {float(mean):.3f} ns)")
        rows = []
        for name, direction, patterns in GROUPS:
            members = [port for port, data in own.items() if data[0] == direction and any(fnmatch.fnmatchcase(port, p) for p in patterns)]
            if not members:
                failures.append(f"no {name} in the block's own timing")
                continue
            missing = [port for port in members if port not in chip]
            if missing:
                failures.append(f"{len(missing)} {name} missing from the read-back, first {missing[0]}")
                continue
            own_slacks = {port: own[port][column] for port in members}
            chip_slacks = {port: chip[port][column] for port in members}
            timed = [port for port in members if own_slacks[port] != float("inf")]
            untimed = [port for port in timed if chip_slacks[port] == float("inf")]
            if untimed:
                failures.append(f"{len(untimed)} {name} untimed in the read-back, first {untimed[0]}")
            if not timed:
                rows.append((name, len(members), "not timed", "not timed", "", ""))
                continue
            worst_own = min(own_slacks[port] for port in timed)
            worst_chip = min(chip_slacks[port] for port in timed)
            differences = {port: chip_slacks[port] - own_slacks[port] for port in timed if port not in untimed}
            high = max(differences, key=differences.get)
            low = min(differences, key=differences.get)
            rows.append((name, len(members), f"{worst_own:+.3f}", f"{worst_chip:+.3f}",
                         f"{differences[low]:+.3f} to {differences[high]:+.3f}", high))
            over = [port for port, value in differences.items() if (abs(value) if args.both_ways else value) > args.tolerance and port not in excused]
            if over:
                worst = max(over, key=lambda port: abs(differences[port]))
                failures.append(f"{name} {check} reads {differences[worst]:+.3f} ns off through {args.what} at {worst}")
        tables.append((check, corner, rows))

    for check, corner, rows in tables:
        lines.append("")
        lines.append(f"{check.upper()} AT THE {corner.upper()} CORNER (slack in ns; {args.what} minus the block)")
        lines.append(f"{'ports':<24}{'count':>6}  {'block':>8}  {args.views:>8}  {'difference':>18}  most optimistic")
        for name, count, worst_own, worst_chip, spread, port in rows:
            lines.append(f"{name:<24}{count:>6}  {worst_own:>8}  {worst_chip:>8}  {spread:>18}  {port}")
    if excused:
        lines.append("")
        lines.extend(f"excused: {port}, {reason}" for port, reason in sorted(excused.items()))
    verdict = f"FAIL read-back: {'; '.join(failures)}" if failures else f"PASS read-back: every timed port of the block is timed through {args.what}, none more than {args.tolerance} ns {'off' if args.both_ways else 'better'}{' but the excused' if excused else ''}"
    lines.append("")
    lines.append(verdict)
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
