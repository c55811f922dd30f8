#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

EPSILON = 1e-6


def read_rules(path):
    text = open(path).read()
    values = {}
    for name in ("reserved_layer", "reserved_pitch", "reserved_offset", "reserved_width"):
        match = re.search(rf"^set {name} (\S+)$", text, re.M)
        if not match:
            raise SystemExit(f"FAIL abstract: {name} is not in {path}")
        values[name] = match.group(1)
    return values["reserved_layer"], float(values["reserved_pitch"]), float(values["reserved_offset"]), float(values["reserved_width"])


def read_spacing(tech_lef, layer):
    text = open(tech_lef).read()
    body = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", text, re.M | re.S)
    if not body:
        raise SystemExit(f"FAIL abstract: no layer {layer} in {tech_lef}")
    body = body.group(1)
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", body, re.S)
    if table:
        lengths = [float(value) for value in table.group(1).split()]
        rows = []
        for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(2)):
            numbers = [float(value) for value in row.split()]
            rows.append((numbers[0], numbers[1:]))
        return lengths, rows
    plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
    if not plain:
        raise SystemExit(f"FAIL abstract: {layer} has no spacing rule in {tech_lef}")
    return [0.0], [(0.0, [float(plain.group(1))])]


def spacing(rule, width, length):
    lengths, rows = rule
    value = rows[0][1][0]
    for row_width, values in rows:
        if width + EPSILON < row_width and row_width > 0:
            break
        for index, run in enumerate(lengths):
            if length + EPSILON >= run:
                value = values[index]
    return value


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"FAIL abstract: no MACRO in {path}")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin.group(2))
        pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes(pin.group(2))}
    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S)
    return name, width, height, pins, shapes(obstruction.group(1)) if obstruction else []


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            found.append((layer, *[float(value) for value in words[1:5]]))
    return found


def covered(rects, x0, x1, y0, y1):
    """Intervals of y in [y0, y1] that the rects cover over the whole of [x0, x1]."""
    edges = sorted({x0, x1, *[r[0] for r in rects if x0 < r[0] < x1], *[r[2] for r in rects if x0 < r[2] < x1]})
    result = None
    for left, right in zip(edges, edges[1:]):
        spans = sorted((max(r[1], y0), min(r[3], y1)) for r in rects if r[0] <= left + EPSILON and r[2] >= right - EPSILON and r[3] > y0 and r[1] < y1)
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1] + EPSILON:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        result = merged if result is None else intersect(result, merged)
    return result or []


def intersect(first, second):
    out = []
    for a0, a1 in first:
        for b0, b1 in second:
            low, high = max(a0, b0), min(a1, b1)
            if high > low + EPSILON:
                out.append([low, high])
    return out


def gaps(intervals, low, high):
    holes = []
    position = low
    for start, end in intervals:
        if start > position + EPSILON:
            holes.append((position, start))
        position = max(position, end)
    if high > position + EPSILON:
        holes.append((position, high))
    return holes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--closed", required=True, help="layers to be closed over the whole outline")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--pins", nargs="+", required=True, help="PATTERN:EDGES:LAYERS, first match wins")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layer, pitch, offset, wire = read_rules(args.rules)
    rule = read_spacing(args.tech_lef, layer)
    name, width, height, pins, obstructions = read_abstract(args.lef)
    report = [f"Abstract of {name}: {args.lef}", f"outline {width:.3f} x {height:.3f} um"]
    failures = []

    # RESERVED TRACKS
    # A chip wire of the minimum width runs the whole width on each track. It meets an obstruction
    # or a pin where that shape lies within the spacing that the table asks for the shape's width
    # and its run beside the wire.
    metal = [shape[1:] for shape in obstructions if shape[0] == layer]
    metal += [shape[1:] for pin in pins.values() for shape in pin["shapes"] if shape[0] == layer]
    tracks = 0
    blocked = []
    count = int((height - offset) // pitch + EPSILON) + 1
    for index in range(count):
        y = offset + index * pitch
        if y < -EPSILON or y > height + EPSILON:
            continue
        tracks += 1
        for x0, y0, x1, y1 in metal:
            run = min(x1, width) - max(x0, 0.0)
            if run <= EPSILON:
                continue
            space = spacing(rule, min(x1 - x0, y1 - y0), run)
            if y0 < y + wire / 2 + space - EPSILON and y1 > y - wire / 2 - space + EPSILON:
                blocked.append(f"track y = {y:.3f}: {layer} shape ({x0:.3f}, {y0:.3f}) ({x1:.3f}, {y1:.3f}) within {space:.2f} um")
    report.append(f"reserved {layer} tracks every {pitch} um from y = {offset} um, wire {wire} um: {tracks} tracks checked over the outline, {len(blocked)} meetings with a shape")
    report.extend("  " + line for line in blocked[:20])
    if tracks == 0:
        failures.append(f"no reserved {layer} track lies over the outline")
    if blocked:
        failures.append(f"{len(blocked)} {layer} shapes on or beside reserved tracks")

    # CLOSED LAYERS
    # The closed layers are obstructed over the whole outline, the reserved layer everywhere
    # outside the reserved tracks' corridors.
    strip = pitch - wire - 2 * spacing(rule, 0.0, width)
    corridor = wire / 2 + spacing(rule, strip, width)
    for closed in args.closed.split():
        rects = [shape[1:] for shape in obstructions if shape[0] == closed]
        holes = gaps(covered(rects, 0.0, width, 0.0, height), 0.0, height)
        if closed == layer:
            holes = [hole for hole in holes if not any(
                hole[0] >= offset + index * pitch - corridor - EPSILON and hole[1] <= offset + index * pitch + corridor + EPSILON
                for index in range(count))]
        open_area = sum(high - low for low, high in holes) * width
        report.append(f"{closed}: {len(rects)} obstructions, {len(holes)} open bands across the outline" + (f" outside the {2 * corridor:.2f} um corridors" if closed == layer else ""))
        for low, high in holes[:5]:
            report.append(f"  open from y = {low:.3f} to {high:.3f} um")
        if not rects or holes:
            failures.append(f"{closed} is open over {open_area:.1f} um2 it should close")

    # PINS
    supplies = {pin: data for pin, data in pins.items() if data["use"] in ("POWER", "GROUND")}
    supply_faults = [f"{pin} has a shape on {shape[0]}" for pin, data in supplies.items() for shape in data["shapes"] if shape[0] != args.supply_layer]
    supply_faults += [f"{pin} has no shape" for pin, data in supplies.items() if not data["shapes"]]
    report.append(f"supply pins: {', '.join(sorted(supplies)) or 'none'}, {sum(len(data['shapes']) for data in supplies.values())} shapes on {args.supply_layer}")
    if {data["use"] for data in supplies.values()} != {"POWER", "GROUND"}:
        supply_faults.append("a power and a ground pin are needed")
    failures.extend(supply_faults)
    report.extend("  " + line for line in supply_faults[:10])

    plans = []
    for entry in args.pins:
        pattern, edges, layers = entry.split(":")
        plans.append((pattern, set(edges), set(layers.split("/"))))
    edge_counts = {}
    misplaced = []
    for pin, data in sorted(pins.items()):
        if data["use"] in ("POWER", "GROUND"):
            continue
        plan = next((plan for plan in plans if fnmatch.fnmatchcase(pin, plan[0])), None)
        if plan is None:
            misplaced.append(f"{pin} has no planned edge")
            continue
        if not data["shapes"]:
            misplaced.append(f"{pin} has no shape")
        for shape_layer, x0, y0, x1, y1 in data["shapes"]:
            touches = {"S": y0 <= EPSILON, "N": y1 >= height - EPSILON, "W": x0 <= EPSILON, "E": x1 >= width - EPSILON}
            edges = {edge for edge, touch in touches.items() if touch}
            if shape_layer not in plan[2] or not edges & plan[1]:
                misplaced.append(f"{pin} on {shape_layer} at ({x0:.3f}, {y0:.3f}) touches {''.join(sorted(edges)) or 'no edge'}, planned {''.join(sorted(plan[1]))} on {'/'.join(sorted(plan[2]))}")
            for edge in edges & plan[1]:
                edge_counts[(edge, shape_layer)] = edge_counts.get((edge, shape_layer), 0) + 1
    signal_count = sum(1 for data in pins.values() if data["use"] not in ("POWER", "GROUND"))
    report.append(f"signal pins: {signal_count}, " + ", ".join(f"{edge} {shape_layer} {count}" for (edge, shape_layer), count in sorted(edge_counts.items())))
    report.append(f"signal pins off their planned edge or layer: {len(misplaced)}")
    report.extend("  " + line for line in misplaced[:20])
    if misplaced:
        failures.append(f"{len(misplaced)} signal pins off their planned edge or layer")

    summary = f"{tracks} reserved tracks with {len(blocked)} meetings, closed layers {args.closed}, {signal_count} signal pins with {len(misplaced)} misplaced, supply on {args.supply_layer}"
    verdict = f"FAIL abstract {name}: {'; '.join(failures)} ({summary})" if failures else f"PASS abstract {name}: {summary}"
    report.append(verdict)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
