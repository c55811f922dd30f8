#!/usr/bin/env python3
"""Picture of a metal change: the new layout's Metal1 to Metal5 in a window, with the shapes that the change
added in red and those it took away in blue.

  metal_change_picture.py --old OLD.gds --new NEW.gds --top TOP --layers KIT.lyp --window X1 Y1 X2 Y2 --output OUT.png
"""
import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties, for the layer numbers")
parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"), help="um")
parser.add_argument("--scale", type=float, default=8.0, help="pixels a micron")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# LAYER NUMBERS
numbers = {}
for block in re.findall(r"<properties>(.*?)</properties>", open(args.layers).read(), re.S):
    source = re.search(r"<source>(\d+)/(\d+)", block)
    name = re.search(r"<name>(\w+)\.drawing</name>", block)
    if source and name:
        numbers[name.group(1)] = (int(source.group(1)), int(source.group(2)))
drawn = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
cuts = ["Via1", "Via2", "Via3", "Via4"]
missing = [name for name in drawn + cuts if name not in numbers]
if missing:
    sys.exit(f"FAIL picture: no layer number for {', '.join(missing)} in {args.layers}")

# SHAPES IN THE WINDOW
box = db.DBox(*args.window)


def regions(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL picture: {path} has no cell {args.top}")
    window = box.to_itype(layout.dbu)
    found = {}
    for name in drawn + cuts:
        index = layout.find_layer(*numbers[name])
        region = db.Region()
        if index is not None:
            region = db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window)
        found[name] = region.merged()
    return found, layout.dbu


old, dbu = regions(args.old)
new, _ = regions(args.new)

# RASTER
width = int((box.right - box.left) * args.scale)
height = int((box.top - box.bottom) * args.scale)
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
shades = {"Metal1": 215, "Metal2": 195, "Metal3": 175, "Metal4": 155, "Metal5": 135}


def paint(region, colour):
    for polygon in region.each():
        for piece in polygon.decompose_trapezoids() if not polygon.is_box() else [polygon]:
            bbox = piece.bbox()
            x1 = int((bbox.left * dbu - box.left) * args.scale)
            x2 = max(x1 + 1, int((bbox.right * dbu - box.left) * args.scale))
            y1 = int((bbox.bottom * dbu - box.bottom) * args.scale)
            y2 = max(y1 + 1, int((bbox.top * dbu - box.bottom) * args.scale))
            image[max(0, height - y2):max(0, height - y1), max(0, x1):max(0, x2)] = colour


for name in drawn:
    paint(new[name], (shades[name],) * 3)
for name in drawn + cuts:
    paint(old[name] - new[name], (40, 90, 230))
for name in drawn + cuts:
    paint(new[name] - old[name], (225, 30, 30))

# PNG
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.output, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
added = sum((new[name] - old[name]).count() for name in drawn + cuts)
removed = sum((old[name] - new[name]).count() for name in drawn + cuts)
print(f"picture {args.output}: {width} x {height} pixels, {added} added and {removed} removed pieces in the window")
