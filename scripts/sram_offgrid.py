import sys
from collections import Counter

import klayout.db as db

GRID_NM = 5
METAL1_PIN = (8, 2)
MACRO_PREFIX = "RM_IHPSG13_"
PARTITION = "dds_channel"


def off_grid(points):
    return [point for point in points if point.x % GRID_NM or point.y % GRID_NM]


def offset(point):
    return tuple((value + GRID_NM // 2) % GRID_NM - GRID_NM // 2 for value in (point.x, point.y))


def placements(top, cell):
    iterator = top.begin_instances_rec()
    iterator.targets = [cell.cell_index()]
    return sum(1 for _ in iterator)


status = 0
for path in sys.argv[1:]:
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    layer = layout.find_layer(*METAL1_PIN)
    if layout.dbu != 0.001 or layer is None:
        print(f"ERROR {path}: no Metal1 pin layer {METAL1_PIN} at 1 nm")
        status = 1
        continue

    # Vertices in top coordinates, by the cell that holds the shape
    corners = Counter()
    offsets = Counter()
    owners = {}
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.SAll - db.Shapes.STexts
    while not shapes.at_end():
        polygon = shapes.shape().polygon.transformed(shapes.trans())
        points = off_grid(polygon.each_point_hull())
        offsets.update(offset(point) for point in points)
        if points:
            corners[shapes.cell().name] += len(points)
            owners[shapes.cell().name] = shapes.cell()
        shapes.next()

    # The deck's own operation on the merged layer, for comparison
    markers = db.Region(top.begin_shapes_rec(layer)).merged().grid_check(GRID_NM, GRID_NM).count()

    print(f"{path}: top {top.name}, {markers} off-grid {METAL1_PIN[0]}/{METAL1_PIN[1]} vertices on the {GRID_NM} nm grid")
    for (dx, dy), count in sorted(offsets.items()):
        print(f"  {count} vertices off the nearest grid point by x {dx:+d} nm, y {dy:+d} nm")

    # Partitions and kit macros, counted through the hierarchy
    for cell in layout.each_cell():
        parents = [layout.cell(index).name for index in cell.each_parent_cell()]
        macro = cell.name.startswith(MACRO_PREFIX) and not all(name.startswith(MACRO_PREFIX) for name in parents)
        if cell is not top and (macro or cell.name == PARTITION):
            print(f"  {cell.name} placed {placements(top, cell)} times")

    for name, count in sorted(corners.items()):
        cell = owners[name]
        print(f"  {name}: placed {placements(top, cell) if cell is not top else 1} times, {count} off-grid corners")
        for shape in cell.shapes(layer).each(db.Shapes.SAll - db.Shapes.STexts):
            local = off_grid(shape.polygon.each_point_hull())
            if local:
                moved = sorted({"x {:+d} nm, y {:+d} nm".format(*offset(point)) for point in local})
                print(f"    shape {shape.polygon} nm in the cell, {len(local)} corners off by {'; '.join(moved)}")
    if markers != sum(corners.values()):
        print(f"ERROR {path}: {markers} markers from the merged layer against {sum(corners.values())} corners by shape")
        status = 1

sys.exit(status)
