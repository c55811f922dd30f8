#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--reach", type=float, default=140.0, help="reach of a cluster in um, Manhattan")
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
text = open(args.def_file).read()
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

clusters = {}
for name, cell in placed.items():
    found = re.match(r"spare_c(\d+)_", name)
    if found:
        clusters.setdefault(found.group(1), []).append(cell)
revision = [cell for name, cell in placed.items() if "u_revision" in name]
if not clusters:
    sys.exit("no spare cluster in the layout")

# PICTURE
# Cells in grey, fill dark, partitions and SRAMs brown, each cluster in red with the outline of its
# reach, and the revision pairs in cyan.
width = int(die[2] * args.scale) + 1
height = int(die[3] * args.scale) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)


def paint(x, y, w, h, colour):
    x0, y0 = max(0, int(x * args.scale)), max(0, int(y * args.scale))
    x1, y1 = min(width, max(x0 + 1, int((x + w) * args.scale))), min(height, max(y0 + 1, int((y + h) * args.scale)))
    if x0 < x1 and y0 < y1:
        image[height - y1:height - y0, x0:x1] = colour


for name, (master, x, y, w, h) in placed.items():
    if name.startswith("spare_c") or "u_revision" in name:
        continue
    if master.startswith(("dds_channel", "RM_IHPSG13")):
        paint(x, y, w, h, (70, 60, 40))
    elif "fill" in master or "decap" in master:
        paint(x, y, w, h, (35, 35, 35))
    else:
        paint(x, y, w, h, (120, 120, 120))

for cells in clusters.values():
    x0 = min(x for _, x, _, _, _ in cells)
    y0 = min(y for _, _, y, _, _ in cells)
    x1 = max(x + w for _, x, _, w, _ in cells)
    y1 = max(y + h for _, _, y, _, h in cells)
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    steps = int(4 * args.reach * args.scale) + 1
    for index in range(steps):
        along = args.reach * index / steps * 4
        side, offset = divmod(along, args.reach)
        dx, dy = [(offset, args.reach - offset), (args.reach - offset, -offset),
                  (-offset, -(args.reach - offset)), (-(args.reach - offset), offset)][int(side) % 4]
        paint(centre_x + dx, centre_y + dy, 1 / args.scale, 1 / args.scale, (150, 30, 30))
    paint(x0 - 4, y0 - 4, x1 - x0 + 8, y1 - y0 + 8, (255, 40, 40))
for master, x, y, w, h in revision:
    paint(x - 2, y - 2, w + 4, h + 4, (40, 230, 230))


# PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(args.output, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
print(f"picture {args.output}: {len(clusters)} clusters in red with their reach, {len(revision)} revision cells in cyan")
