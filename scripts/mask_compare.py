#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import hashlib
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--technology", required=True, help="the kit's KLayout technology file (.lyt)")
parser.add_argument("--allowed", nargs="+", required=True, help="layer names whose masks may change")
parser.add_argument("--report", required=True)
parser.add_argument("--jobs", type=int, default=4, help="worker processes, each comparing one layer at a time")
arguments = parser.parse_args()

report_lines = []


def finish(verdict, message):
    line = f"{verdict} mask comparison {arguments.top}: {message}"
    try:
        with open(arguments.report, "w") as report:
            report.writelines(text + "\n" for text in report_lines)
            report.write(line + "\n")
    except OSError as error:
        verdict = "FAIL"
        line = f"FAIL mask comparison {arguments.top}: the report {arguments.report} was not written ({error})"
    print(line)
    sys.exit(0 if verdict == "PASS" else 1)


# KIT LAYER NAMES
# Every datatype of a GDS layer belongs to that layer's mask, so the mask is named by the layer
# number alone, and a datatype that the kit does not name is shown by its number.
def kit_layers(technology_file):
    technology = db.Technology()
    technology.load(technology_file)
    properties_file = technology.eff_layer_properties_file()
    names = {}
    for node in ElementTree.parse(properties_file).iter("properties"):
        name = node.findtext("name")
        source = node.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
    return properties_file, names


# LAYOUTS
def read_layout(path):
    if not os.path.isfile(path):
        finish("FAIL", f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        finish("FAIL", f"{path} was not read ({error})")
    top = layout.cell(arguments.top)
    if top is None:
        finish("FAIL", f"{path} has no cell {arguments.top}")
    return layout, top


def digest(path):
    with open(path, "rb") as source:
        return hashlib.file_digest(source, "sha256").hexdigest()


# Shapes and texts of each layer under the top cell, every placement counted, from the number of
# times each cell is placed.
def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()

    counts = {}
    for layer_index in layout.layer_indexes():
        shapes = 0
        texts = 0
        for index, count in placements.items():
            container = layout.cell(index).shapes(layer_index)
            if container.is_empty():
                continue
            shapes += count * container.size()
            texts += count * sum(1 for _ in container.each(db.Shapes.STexts))
        if shapes:
            info = layout.get_info(layer_index)
            counts[(info.layer, info.datatype)] = (layer_index, shapes, texts)
    return counts


# LAYER COMPARISON
# Both top cells are compared as deep regions, which KLayout resolves through each file's own
# hierarchy, so a moved instance or a changed child cell shows at every place it is used.
# Polygons are compared as merged areas and counted as polygons of the flattened XOR. Texts are
# compared by string and origin, and counted as texts found in one file only.
# Each worker process inherits both layouts and keeps one shape store, since a new store copies
# both hierarchies again.
worker_store = []


def compare_layer(key):
    if not worker_store:
        worker_store.append(db.DeepShapeStore())
    store = worker_store[0]

    def layer_of(top, counts, kind):
        if key not in counts:
            return kind()
        return kind(top.begin_shapes_rec(counts[key][0]), store)

    difference = layer_of(old_top, old_counts, db.Region) ^ layer_of(new_top, new_counts, db.Region)
    polygons = 0
    area = 0
    if not difference.is_empty():
        difference.flatten()
        difference.merge()
        polygons = difference.count()
        area = difference.area()

    texts = 0
    if old_counts.get(key, (0, 0, 0))[2] or new_counts.get(key, (0, 0, 0))[2]:
        old_marks = layer_of(old_top, old_counts, db.Texts).polygons(1, "text")
        new_marks = layer_of(new_top, new_counts, db.Texts).polygons(1, "text")
        same_string = db.PropertyConstraint.SamePropertiesConstraint
        for alone in (old_marks.not_(new_marks, same_string), new_marks.not_(old_marks, same_string)):
            alone.flatten()
            texts += alone.count()
    return key, polygons, texts, area


try:
    if not os.path.isfile(arguments.technology):
        finish("FAIL", f"the technology file {arguments.technology} is missing")
    properties_file, names = kit_layers(arguments.technology)
    bases = {}
    for (layer, datatype), name in sorted(names.items()):
        bases.setdefault(layer, name.split(".")[0])
    unknown_allowed = sorted(set(arguments.allowed) - set(bases.values()))
    if unknown_allowed:
        finish("FAIL", f"the allowed layers {' '.join(unknown_allowed)} are not named in {properties_file}")

    old_layout, old_top = read_layout(arguments.old)
    new_layout, new_top = read_layout(arguments.new)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        finish("FAIL", f"the database units differ ({old_layout.dbu} and {new_layout.dbu} um), so shapes cannot be compared point by point")
    old_counts = flat_counts(old_layout, old_top)
    new_counts = flat_counts(new_layout, new_top)
    keys = sorted(set(old_counts) | set(new_counts))
    unknown = [key for key in keys if key[0] not in bases]
    if unknown:
        listed = " ".join(f"{layer}/{datatype}" for layer, datatype in unknown)
        finish("FAIL", f"layers {listed} are not named in {properties_file}, so their masks are unknown")

    def layer_name(key):
        return names.get(key, f"{bases[key[0]]}.{key[1]}")

    # The largest layers go first so that the workers finish together.
    order = sorted(keys, key=lambda key: -max(old_counts.get(key, (0, 0))[1], new_counts.get(key, (0, 0))[1]))
    with ProcessPoolExecutor(max_workers=arguments.jobs, mp_context=multiprocessing.get_context("fork")) as pool:
        results = sorted(pool.map(compare_layer, order))

    # REPORT
    allowed = arguments.allowed
    rows = [result for result in results if result[1] or result[2]]
    unchanged = [layer_name(result[0]) for result in results if not (result[1] or result[2])]
    report_lines += [
        f"Mask comparison of cell {arguments.top}, flattened, layer by layer",
        f"old: {arguments.old} (sha256 {digest(arguments.old)})",
        f"new: {arguments.new} (sha256 {digest(arguments.new)})",
        f"layer names: {properties_file}",
        f"masks that may change: {' '.join(allowed)}, each with every datatype of its GDS layer",
        f"layers compared: {len(keys)}",
        "",
        "Shapes are counted flat, every placement of a cell included. A differing layer has polygons in",
        "the XOR of the two merged layers, or texts whose string and origin are found in one file only.",
        "",
        f"{'gds':<8} {'name':<22} {'old shapes':>11} {'new shapes':>11} {'XOR polygons':>13} {'texts':>7} {'XOR area um2':>13}  allowed",
    ]
    for key, polygons, texts, area in rows:
        old_shapes = old_counts.get(key, (0, 0))[1]
        new_shapes = new_counts.get(key, (0, 0))[1]
        gds = f"{key[0]}/{key[1]}"
        verdict = "yes" if bases[key[0]] in allowed else "no"
        report_lines.append(f"{gds:<8} {layer_name(key):<22} {old_shapes:>11} {new_shapes:>11} {polygons:>13} {texts:>7} "
                            f"{area * old_layout.dbu ** 2:>13.3f}  {verdict}")
    if not rows:
        report_lines.append("(no layer differs)")
    report_lines += ["", f"unchanged: {' '.join(unchanged) if unchanged else 'none'}", ""]

    masks = sorted({bases[key[0]]: key[0] for key, _, _, _ in rows}.items(),
                   key=lambda mask: (allowed.index(mask[0]) if mask[0] in allowed else len(allowed), mask[1]))
    masks = [name for name, _ in masks]
    cut = f"masks cut again: {' '.join(masks) if masks else 'none'}"
    forbidden = [key for key, _, _, _ in rows if bases[key[0]] not in allowed]
    changed = f"{len(rows)} of {len(keys)} layers changed"
    if forbidden:
        listed = ", ".join(f"{layer_name(key)} {key[0]}/{key[1]}" for key in forbidden)
        finish("FAIL", f"{changed}, {len(forbidden)} outside {' '.join(allowed)} ({listed}); {cut}")
    finish("PASS", f"{changed}, none outside {' '.join(allowed)}; {cut}")
except SystemExit:
    raise
except Exception as error:
    finish("FAIL", f"the comparison stopped ({type(error).__name__}: {error})")
