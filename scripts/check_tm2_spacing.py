#!/usr/bin/env python3
import json
import os
import re
import sys

import klayout.db as db

gds_file = os.environ["TM2_GDS"]
top_name = os.environ["TM2_TOP"]
report_file = os.environ["TM2_REPORT"]
expect_shapes = os.environ.get("TM2_EXPECT_SHAPES", "0") == "1"
decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")


def finish(verdict, message):
    print(f"{verdict} TopMetal2 spacing {top_name}: {message}")
    sys.exit(0 if verdict == "PASS" else 1)


# RULE VALUES FROM THE KIT
# TM2.bR holds lines apart where either is wider than the width limit and they run side by side
# for more than the run length. The kit's DRC settings give the three numbers.
try:
    with open(os.path.join(decks, "sg13g2_tech_default.json")) as source:
        rules = json.load(source)["drc_rules"]
    space_um = float(rules["TM2_bR"])
    width_um = float(rules["TM2_bR_w"])
    run_um = float(rules["TM2_bR_cr"])
    with open(os.path.join(decks, "layers_def.drc")) as source:
        layer_text = source.read()
    topmetal2 = tuple(int(n) for n in re.search(r"^topmetal2_drw = get_polygons\((\d+), (\d+)\)", layer_text, re.M).groups())
    inductor = tuple(int(n) for n in re.search(r"^ind_drw = get_polygons\((\d+), (\d+)\)", layer_text, re.M).groups())
except (OSError, KeyError, ValueError, AttributeError) as error:
    finish("FAIL", f"the kit's TM2.bR values or layers were not read ({error})")

# LAYOUT
if not os.path.isfile(gds_file):
    finish("FAIL", f"{gds_file} is missing")
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    finish("FAIL", f"{gds_file} was not read ({error})")
top = layout.cell(top_name)
if top is None:
    finish("FAIL", f"{gds_file} has no cell {top_name}")
dbu = layout.dbu


def flat_region(layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# Inductors are left out, as in the kit's own deck.
metal = (flat_region(topmetal2) - flat_region(inductor)).merged()
if expect_shapes and metal.is_empty():
    finish("FAIL", f"{gds_file} has no TopMetal2 shape on {topmetal2[0]}/{topmetal2[1]}, where the grid's straps must be")

# WIDE PARTS
# An opening by half the width limit keeps only the parts wider than the limit. Each is then held
# apart from all metal, itself included, where the two face each other for more than the run.
half = round(width_um / 2 / dbu)
wide = metal.sized(-half).sized(half) & metal
space = round(space_um / dbu)
run = round(run_um / dbu) + 1
pairs = metal.separation_check(wide, space, False, db.Metrics.Projection, None, run, None)
notches = wide.notch_check(space, False, db.Metrics.Projection, None, run, None)

findings = []
for pair in list(pairs.each()) + list(notches.each()):
    box = pair.bbox()
    findings.append((pair.distance() * dbu, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
findings.sort()

with open(report_file, "w") as report:
    report.write(f"TopMetal2 spacing (TM2.bR) on {gds_file}, cell {top_name}\n")
    report.write(f"rule: {space_um} um between lines where either is wider than {width_um} um over a run of more than {run_um} um\n")
    report.write(f"TopMetal2 area {metal.area() * dbu * dbu:.1f} um2 in {metal.count()} polygons, wide parts {wide.count()}\n")
    report.write(f"violations {len(findings)}\n")
    for distance, left, bottom, right, top_edge in findings[:50]:
        report.write(f"  {distance:.3f} um apart in ({left:.2f}, {bottom:.2f})-({right:.2f}, {top_edge:.2f})\n")

figures = f"{metal.count()} TopMetal2 polygons, {wide.count()} wider than {width_um} um"
if findings:
    closest = findings[0]
    finish("FAIL", f"{len(findings)} places closer than {space_um} um over more than {run_um} um, closest {closest[0]:.3f} um at ({closest[1]:.2f}, {closest[2]:.2f}); {figures}")
finish("PASS", f"no wide line closer than {space_um} um over more than {run_um} um; {figures}")
