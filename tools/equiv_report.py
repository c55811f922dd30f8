#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def count_cells(netlist, patterns):
    if not patterns:
        return 0
    expression = re.compile(r"^\s*(" + "|".join(re.escape(p).replace("%", r"\S*") for p in patterns) + r")\s", re.M)
    return len(expression.findall(Path(netlist).read_text()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--seconds", type=int, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--dropped", nargs="*", default=[], help="masters that the check may drop, %% for any text")
    parser.add_argument("--sinks", nargs="*", default=[], help="masters that only load a net")
    args = parser.parse_args()

    folder = Path(args.folder)
    head = f"equivalence {args.name}"
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL {head}: no report ({error}), exit {args.status}, {args.seconds} s")
        return 1

    # COMPARE POINTS
    golden = report["designs"][0]["compare_points"]
    comparison = report["comparison"]
    counted = report["counted"]
    compared = comparison.get("compare_points_compared", 0)
    comparable = comparison.get("compare_points_comparable", 0)
    skipped = sum(golden["skipped"].values())
    points = (f"{compared} of {golden['collected']} compare points ({golden['top_outputs']} outputs, "
              f"{golden['other']} macro and partition pins, {golden['sequential_inputs']} sequential-cell inputs), "
              f"{golden['open']} open, {golden['broken']} broken, {skipped} skipped")

    # CELLS LEFT OUT
    problems = []
    dropped = counted.get("instances_dropped", [0, 0])
    allowed = count_cells(args.netlist, args.dropped)
    if dropped[0] != 0 or dropped[1] != allowed:
        problems.append(f"{dropped[1]} netlist cells dropped where {allowed} are fill, {dropped[0]} RTL cells dropped")
    sinks = counted.get("sinks_let_off", 0)
    allowed_sinks = count_cells(args.netlist, args.sinks)
    if sinks != allowed_sinks:
        problems.append(f"{sinks} load-only cells let off where the netlist has {allowed_sinks}")
    cells = f"{dropped[1]} fill cells dropped, {sinks} antenna cells let off"

    # VERDICT
    proved = (args.status == 0 and report.get("verdict") == "EQUIVALENT" and comparison.get("differences_found", 1) == 0
              and compared == comparable == golden["collected"] and golden["open"] == 0 and golden["broken"] == 0
              and skipped == 0 and not problems)
    if proved:
        print(f"PASS {head}: {points}; {cells}; {args.seconds} s")
        return 0
    outcome = {0: "proved with points left over", 1: "differences found", 2: "no answer within the budget",
               3: "netlist refused", 4: "job, library or reference refused", 5: "checker could not run"}
    print(f"FAIL {head}: {outcome.get(args.status, 'unknown outcome')} (exit {args.status}), {points}; {args.seconds} s")
    if report.get("why"):
        print(f"  cause: {report['why']}")
    for reason in report.get("reasons", []):
        objects = ", ".join(str(item) for item in reason.get("objects", []))
        print(f"  reason: {reason.get('code')}: {reason.get('detail')}" + (f" ({objects})" if objects else ""))
    for difference in comparison.get("differences", []):
        print(f"  differs at {difference.get('golden')} in frame {difference.get('frames')}")
    # Registers whose inputs differ once the checker has paired them, named as in the netlist
    for failing in (report.get("diagnosis") or {}).get("failing", []):
        print(f"  register differs: {failing.get('candidate')} (golden {failing.get('golden')})")
    for problem in problems:
        print(f"  {problem}")
    log = folder / "equiv.log"
    if log.exists():
        for line in log.read_text().splitlines():
            if "diagnosis: not decided" in line or "diagnosis: suspect" in line:
                print("  " + line.split("diagnosis: ", 1)[1])
    return 1


if __name__ == "__main__":
    sys.exit(main())
