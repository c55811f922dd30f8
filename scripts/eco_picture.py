#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="routed DEF of the start")
parser.add_argument("--final", required=True, help="routed DEF after the ECO")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--scale", type=float, default=1.0, help="pixels a micron")
args = parser.parse_args()


# CELL SIZES
sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))


# PLACED CELLS
def cells(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = {}
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        if master not in sizes:
            sys.exit(f"no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed[name] = (master, float(x) / units, float(y) / units, width, height)
    return die, placed


die, start = cells(args.start)
_, final = cells(args.final)
# Fill is taken out and put back around new cells, so it is shown but not counted.
def logic(placed):
    return {name for name, (master, *_) in placed.items() if "fill" not in master and "decap" not in master}


added = logic(final) - logic(start)
removed = logic(start) - logic(final)
if not added:
    sys.exit("the two layouts hold the same cells")

# PICTURE
# Every cell of the final layout in grey, fill dark, partitions and SRAMs in outline colour, the ECO's new
# cells in red and the places of the removed ones in blue.
width = int(die[2] * args.scale) + 1
height = int(die[3] * args.scale) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)


def paint(x, y, w, h, colour):
    x0, y0 = int(x * args.scale), int(y * args.scale)
    x1, y1 = max(x0 + 1, int((x + w) * args.scale)), max(y0 + 1, int((y + h) * args.scale))
    image[height - y1:height - y0, x0:x1] = colour


for name, (master, x, y, w, h) in final.items():
    if name in added:
        continue
    if master.startswith(("dds_channel", "RM_IHPSG13")):
        paint(x, y, w, h, (70, 60, 40))
    elif "fill" in master or "decap" in master:
        paint(x, y, w, h, (35, 35, 35))
    else:
        paint(x, y, w, h, (120, 120, 120))
for name in removed:
    master, x, y, w, h = start[name]
    paint(x, y, max(w, 2 / args.scale), max(h, 2 / args.scale), (40, 110, 255))
for name in added:
    master, x, y, w, h = final[name]
    paint(x, y, max(w, 2 / args.scale), max(h, 2 / args.scale), (255, 40, 40))


# PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(args.output, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
print(f"picture {args.output}: {len(added)} cells added in red, {len(removed)} removed in blue")
