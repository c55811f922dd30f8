#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()

# One pin one Metal2 track east
pin = re.search(r"(  PIN ahb_hsel\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", text, re.S)
if not pin:
    sys.exit("no ahb_hsel shape to move")
x1, y1, x2, y2 = (float(value) for value in pin.groups()[1:])
moved = f"{x1 + 0.48:.2f} {y1:.2f} {x2 + 0.48:.2f} {y2:.2f}"
text = text[:pin.start(2)] + moved + text[pin.end(5):]

# The first Metal5 obstruction one unit wider
obs = re.search(r"(    LAYER Metal5 ;\n\s+RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", text[text.index("  OBS"):])
if not obs:
    sys.exit("no Metal5 obstruction to grow")
start = text.index("  OBS")
x1, y1, x2, y2 = (float(value) for value in obs.groups()[1:])
text = text[:start + obs.start(2)] + f"{x1:.3f} {y1:.3f} {x2:.3f} {y2 + 1:.3f}" + text[start + obs.end(5):]
open(target, "w").write(text)
