#!/usr/bin/env python3
import sys

import klayout.db as db

source, top_name, target = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{source} has no cell {top_name}")
metal = layout.find_layer(134, 0)
if metal is None:
    sys.exit(f"{source} has no TopMetal2 layer")


def um(value):
    return round(value / layout.dbu)


# FAULT
# A 6 um strap 2 um above the lowest horizontal grid line, over 100 um of its length. The gap above
# must hold the strap and 5 um more, so that only the planted spacing breaks the rule.
lines = sorted((box for box in (polygon.bbox() for polygon in db.Region(top.begin_shapes_rec(metal)).merged().each())
                if box.width() > box.height()), key=lambda box: box.bottom)
if len(lines) < 2:
    sys.exit(f"{source} has fewer than two horizontal TopMetal2 lines")
line, above = lines[0], lines[1]
bottom = line.top + um(2)
top_edge = bottom + um(6)
if above.bottom - top_edge <= um(5):
    sys.exit(f"the gap above the line at y = {line.top * layout.dbu:.2f} um is too narrow for the strap")
left = line.left + um(100)
top.shapes(metal).insert(db.Box(left, bottom, left + um(100), top_edge))
layout.write(target)
print(f"strap ({left * layout.dbu:.2f}, {bottom * layout.dbu:.2f})-({(left + um(100)) * layout.dbu:.2f}, {top_edge * layout.dbu:.2f}) "
      f"2.00 um above the line at y = {line.top * layout.dbu:.2f} um")
