#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--tolerance", type=float, default=0.005)
args = parser.parse_args()


# LIBERTY READER
# Each pin keeps its capacitance and, for every arc, the largest value of each table.
def read(path):
    pins = {}
    pin = None
    arc = None
    table = None
    depth = 0
    pin_depth = None
    for line in open(path):
        text = line.strip()
        found = re.match(r'pin\("?([^")]+)"?\)\s*\{', text)
        if found and pin_depth is None:
            pin = pins.setdefault(found.group(1), {"capacitance": None, "arcs": {}})
            pin_depth = depth
        elif pin is not None and text.startswith("capacitance :"):
            pin["capacitance"] = float(text.split(":")[1].strip(" ;"))
        elif pin is not None and text.startswith("timing()"):
            arc = {"related": None, "type": "combinational", "tables": {}}
        elif arc is not None and text.startswith("related_pin"):
            arc["related"] = text.split(":")[1].strip(' ;"')
        elif arc is not None and text.startswith("timing_type"):
            arc["type"] = text.split(":")[1].strip(" ;")
        elif arc is not None and re.match(r"(rise|fall)_constraint|cell_(rise|fall)|(rise|fall)_transition", text):
            table = text.split("(")[0]
            arc["tables"][table] = []
        if table is not None:
            arc["tables"][table] += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", text.split("values")[-1])] if "values" in text or text.startswith('"') else []
        depth += text.count("{") - text.count("}")
        if table is not None and text.endswith("}"):
            table = None
        if arc is not None and pin is not None and depth == pin_depth + 1 and text == "}":
            key = (arc["related"], arc["type"])
            pin["arcs"][key] = {name: max(values) for name, values in arc["tables"].items() if values}
            arc = None
        if pin_depth is not None and depth == pin_depth:
            pin = None
            pin_depth = None
    if not pins:
        sys.exit(f"FAIL view comparison: {path} holds no pins")
    return pins


old = read(args.old)
new = read(args.new)
lines = [f"old {args.old}", f"new {args.new}", f"arcs that moved by more than {args.tolerance:.3f} ns (largest table value)", ""]
faults = []
moved = []
for name in sorted(set(old) | set(new)):
    if name not in old or name not in new:
        faults.append(f"{name} is only in the {'new' if name in new else 'old'} view")
        continue
    before, after = old[name], new[name]
    if set(before["arcs"]) != set(after["arcs"]):
        faults.append(f"{name} arcs {sorted(before['arcs'])} -> {sorted(after['arcs'])}")
        continue
    for key in sorted(before["arcs"], key=str):
        for table, value in before["arcs"][key].items():
            other = after["arcs"][key].get(table)
            if other is None:
                faults.append(f"{name} {key} lost {table}")
            elif abs(other - value) > args.tolerance:
                moved.append((abs(other - value), f"{name:24s} {key[1]:18s} {key[0] or '':10s} {table:16s} {value:8.4f} -> {other:8.4f}"))
lines += [f"fault: {item}" for item in faults]
lines += [item for _, item in sorted(moved, reverse=True)]
pins_moved = len({item.split()[0] for _, item in moved})
if faults:
    verdict = f"FAIL view comparison: {len(faults)} pins or arcs differ in kind"
else:
    verdict = f"PASS view comparison: {len(old)} pins with the same arcs; {len(moved)} tables on {pins_moved} pins moved by more than {args.tolerance:.3f} ns"
lines += ["", verdict]
open(args.report, "w").write("\n".join(lines) + "\n")
print(verdict)
sys.exit(1 if faults else 0)
