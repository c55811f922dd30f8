#!/usr/bin/env python3
import re
import sys

source, target, step = sys.argv[1], sys.argv[2], float(sys.argv[3])
lines = open(source).read().split("\n")
height = float(re.search(r"^\s*SIZE [\d.]+ BY ([\d.]+) ;", "\n".join(lines), re.M).group(1))

# Every Metal5 obstruction edge moved towards its reserved track, outline edges kept
in_obstruction = False
layer = None
moved = 0
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obstruction = True
    elif in_obstruction and words[:1] == ["LAYER"]:
        layer = words[1]
    elif in_obstruction and words[:1] == ["END"]:
        in_obstruction = False
    elif in_obstruction and layer == "Metal5" and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        y0 = y0 - step if y0 > 0 else y0
        y1 = y1 + step if y1 < height else y1
        lines[index] = f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"
        moved += 1
if not moved:
    sys.exit(f"no Metal5 obstruction in {source}")
open(target, "w").write("\n".join(lines))
