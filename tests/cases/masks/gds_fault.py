#!/usr/bin/env python3
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--move", action="store_true", help="move one standard cell of the top by 10 um in x")
parser.add_argument("--add", nargs="*", default=[], metavar="LAYER/DATATYPE", help="add a 2 um square to the top cell")
parser.add_argument("--add-child", nargs="*", default=[], metavar="CELL:LAYER/DATATYPE", help="add a 2 um square to a child cell")
parser.add_argument("--expect", help="listing of the layers that must differ, with their XOR polygons and texts")
arguments = parser.parse_args()

original = db.Layout()
original.read(arguments.source)
layout = db.Layout()
layout.read(arguments.source)
top = layout.cell(arguments.top)
dbu = layout.dbu
size = round(2.0 / dbu)
windows = db.Region()


def layer_index(text):
    layer, datatype = (int(number) for number in text.split("/"))
    return layout.layer(layer, datatype)


# A square that touches nothing on its layer, nearest the cell's centre on a 5 um grid, so that
# it shows whole in the XOR.
def clear_square(cell, index):
    outline = cell.bbox()
    step = round(5.0 / dbu)
    centre = outline.center()
    spots = [db.Point(x, y) for x in range(outline.left, outline.right - size, step) for y in range(outline.bottom, outline.top - size, step)]
    spots.sort(key=lambda spot: (spot.distance(centre), spot.x, spot.y))
    for spot in spots:
        square = db.Box(spot.x, spot.y, spot.x + size, spot.y + size)
        if cell.begin_shapes_rec_touching(index, square.enlarged(size, size)).at_end():
            return square
    raise SystemExit(f"no clear spot on layer {layout.get_info(index)} in {cell.name}")


# MOVED CELL
# The first logic cell in name and position order, so that every run moves the same one.
if arguments.move:
    candidates = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_") and not any(word in name for word in ("fill", "decap", "tie", "antenna")):
            candidates.append((name, instance.trans.disp.x, instance.trans.disp.y, instance))
    name, x, y, instance = min(candidates, key=lambda candidate: candidate[:3])
    windows.insert(instance.bbox())
    instance.transform(db.Trans(round(10.0 / dbu), 0))
    windows.insert(instance.bbox())
    print(f"moved {name} at ({x * dbu:.3f}, {y * dbu:.3f}) by 10 um in x")

# ADDED SHAPES
for text in arguments.add:
    square = clear_square(top, layer_index(text))
    top.shapes(layer_index(text)).insert(square)
    windows.insert(square)
    print(f"added a square on {text} to {top.name} at {square}")

for item in arguments.add_child:
    cell_name, text = item.split(":")
    cell = layout.cell(cell_name)
    square = clear_square(cell, layer_index(text))
    cell.shapes(layer_index(text)).insert(square)
    placements = top.begin_instances_rec()
    placements.targets = [cell.cell_index()]
    count = 0
    while not placements.at_end():
        windows.insert(square.transformed(placements.trans() * placements.inst_trans()))
        count += 1
        placements.next()
    print(f"added a square on {text} to {cell_name} at {square}, placed {count} times")

layout.write(arguments.output)

# EXPECTED DIFFERENCES
# Both layouts are flattened only inside the changed places, enlarged by 1 um, and compared there
# as flat regions, so that the listing does not rest on the deep mode that the comparison uses.
windows = windows.sized(round(1.0 / dbu)).merged()


def flat_layer(source, info):
    index = source.find_layer(info)
    cell = source.cell(arguments.top)
    polygons = db.Region()
    texts = set()
    if index is None:
        return polygons, texts
    for window in windows.each():
        box = window.bbox()
        polygons += db.Region(cell.begin_shapes_rec_touching(index, box))
        shapes = cell.begin_shapes_rec_touching(index, box)
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            texts.add((text.string, text.x, text.y))
            shapes.next()
    return polygons & windows, texts


if arguments.expect:
    with open(arguments.expect, "w") as listing:
        for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
            info = layout.get_info(index)
            old_polygons, old_texts = flat_layer(original, info)
            new_polygons, new_texts = flat_layer(layout, info)
            polygons = (old_polygons ^ new_polygons).merged().count()
            texts = len(old_texts ^ new_texts)
            if polygons or texts:
                listing.write(f"{info.layer}/{info.datatype} {polygons} {texts}\n")
