#!/usr/bin/env python3
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("bad_tm2")
metal = layout.layer(134, 0)


def line(x0, y0, x1, y1):
    cell.shapes(metal).insert(db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))


# FAULT
# A 10 um strap 2 um from a 4 um line over 200 um.
line(0, 0, 10, 200)
line(12, 0, 16, 200)

# NEAR MISSES THAT KEEP THE RULE
# Two 4 um lines 2 um apart, a strap 6 um from a line, a strap beside a line for only 40 um,
# a line exactly 5 um wide, and a strap alone.
line(100, 0, 104, 200)
line(106, 0, 110, 200)
line(200, 0, 210, 200)
line(216, 0, 220, 200)
line(300, 0, 310, 200)
line(312, 160, 316, 200)
line(400, 0, 405, 200)
line(407, 0, 411, 200)
line(500, 0, 510, 300)

layout.write(sys.argv[1])
