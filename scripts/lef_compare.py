#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()


# LEF READER
# Pins keep their direction, use, port shapes and antenna lines; the obstructions keep their shapes a layer.
def read(path):
    macro = {"size": None, "class": None, "pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    seen_macro = False
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        if words[0] == "MACRO":
            if seen_macro:
                sys.exit(f"FAIL abstract comparison: {path} holds more than one macro")
            seen_macro = True
        elif not seen_macro:
            continue
        elif words[0] == "SIZE":
            macro["size"] = " ".join(words[1:])
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:])
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": [], "antenna": []}
            macro["pins"][words[1]] = pin
            layer = None
        elif words[0] == "OBS":
            in_obs = True
            layer = None
        elif words[0] == "END" and len(words) == 1:
            if in_obs:
                in_obs = False
            layer = None
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(round(float(value), 3) for value in words[1:5])
            if in_obs:
                macro["obs"].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
            else:
                sys.exit(f"FAIL abstract comparison: {path} line {number}: a shape outside any pin or obstruction")
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0].startswith("ANTENNA"):
            pin["antenna"].append(" ".join(words))
        elif words[0] in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PORT", "SHAPE", "END", "VERSION",
                          "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "PROPERTYDEFINITIONS"):
            continue
        else:
            sys.exit(f"FAIL abstract comparison: {path} line {number} is not understood: {line}")
    if not seen_macro or not macro["pins"]:
        sys.exit(f"FAIL abstract comparison: {path} holds no macro with pins")
    return macro


old = read(args.old)
new = read(args.new)
lines = [f"old {args.old}", f"new {args.new}", ""]

# OUTLINE
outline = []
for key in ("size", "class"):
    if old[key] != new[key]:
        outline.append(f"{key} {old[key]} -> {new[key]}")
lines += [f"outline differs: {item}" for item in outline]

# PINS
pin_faults = []
antenna = []
for name in sorted(set(old["pins"]) | set(new["pins"])):
    if name not in new["pins"]:
        pin_faults.append(f"{name} is missing from the new abstract")
        continue
    if name not in old["pins"]:
        pin_faults.append(f"{name} is new")
        continue
    before, after = old["pins"][name], new["pins"][name]
    for key in ("direction", "use"):
        if before[key] != after[key]:
            pin_faults.append(f"{name} {key} {before[key]} -> {after[key]}")
    if sorted(before["shapes"]) != sorted(after["shapes"]):
        pin_faults.append(f"{name} shapes {sorted(before['shapes'])} -> {sorted(after['shapes'])}")
    if before["antenna"] != after["antenna"]:
        changed = [f"{a} -> {b}" for a, b in zip(before["antenna"], after["antenna"]) if a != b]
        if len(before["antenna"]) != len(after["antenna"]):
            changed.append(f"{len(before['antenna'])} antenna lines -> {len(after['antenna'])}")
        antenna.append(f"{name}: " + "; ".join(changed))
lines += [f"pin differs: {item}" for item in pin_faults]

# OBSTRUCTIONS
obs_faults = []
for layer in sorted(set(old["obs"]) | set(new["obs"])):
    before = sorted(old["obs"].get(layer, []))
    after = sorted(new["obs"].get(layer, []))
    if before != after:
        gone = len(set(before) - set(after))
        added = len(set(after) - set(before))
        obs_faults.append(f"{layer}: {len(before)} shapes -> {len(after)}, {gone} gone, {added} new")
lines += [f"obstruction differs: {item}" for item in obs_faults]

# ANTENNA DATA
# The top's gate and metal areas behind a pin follow its routing inside, which an ECO may change.
lines += [f"antenna data differs: {item}" for item in antenna]

shapes = sum(len(rects) for rects in old["obs"].values())
if outline or pin_faults or obs_faults:
    verdict = (f"FAIL abstract comparison: {len(pin_faults)} pins differ, {len(obs_faults)} obstruction layers differ"
               f"{', outline differs' if outline else ''}")
else:
    verdict = (f"PASS abstract comparison: outline, {len(old['pins'])} pins and {shapes} obstruction shapes on "
               f"{len(old['obs'])} layers agree; antenna data differs on {len(antenna)} pins")
lines += ["", verdict]
open(args.report, "w").write("\n".join(lines) + "\n")
print(verdict)
sys.exit(0 if verdict.startswith("PASS") else 1)
