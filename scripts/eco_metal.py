#!/usr/bin/env python3
"""Wire edits of a metal-only change, on DEF files.

  eco_metal.py check  PATCH                                   the patch list agrees with itself
  eco_metal.py cut    PATCH IN.def OUT.def LEF...             cuts departing loads off their nets
  eco_metal.py hold   PATCH IN.def OUT.def                    fixes every wire for a routing session
  eco_metal.py splice PATCH BASE.def ROUTED.def OUT.def       takes the new wire of the routed nets into BASE
  eco_metal.py compare PATCH START.def FINAL.def REPORT       judges the change against the patch
  eco_metal.py markers PATCH DRC.rpt                          passes only the dead ends of the cut nets' stubs

Every command exits 1 with a FAIL line when a rule is broken or an input can't be read.
"""
import re
import sys

ALLOWED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")
ALLOWED_VIAS = ("Via1", "Via2", "Via3")


class Fail(Exception):
    pass


# PATCH LIST
def read_patch(path):
    patch = {"use": [], "move": [], "new": [], "cut": {}, "route": []}
    for number, line in enumerate(open(path), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "use" and len(fields) >= 3:
            patch["use"].append((fields[1], fields[2]))
        elif kind == "move" and len(fields) == 5:
            patch["move"].append(tuple(fields[1:]))
        elif kind == "new" and len(fields) == 2:
            patch["new"].append(fields[1])
        elif kind == "cut" and len(fields) >= 3:
            patch["cut"][fields[1]] = [tuple(pin.rsplit("/", 1)) for pin in fields[2:]]
        elif kind == "route" and len(fields) == 2:
            patch["route"].append(fields[1])
        else:
            raise Fail(f"{path}:{number}: unreadable line: {line.strip()}")
    return patch


def patch_nets(patch):
    """Every net whose pins or wire the patch changes."""
    nets = set(patch["new"]) | set(patch["cut"]) | set(patch["route"])
    for _, _, old, new in patch["move"]:
        nets |= {old, new} - {"-"}
    return nets


def check_patch(patch):
    """The new, cut and route lists must be what the moves imply. Returns the nets that gain a pin but no wire."""
    problems = []
    new, routed = set(patch["new"]), set(patch["route"])
    gains, losses = {}, {}
    for inst, pin, old, net in patch["move"]:
        if old != "-":
            losses.setdefault(old, set()).add((inst, pin))
        gains.setdefault(net, set()).add((inst, pin))
    for net in sorted(new - set(gains)):
        problems.append(f"new net {net} gets no pin")
    for net in sorted(new - routed):
        problems.append(f"new net {net} is not routed")
    for net in sorted(routed - set(gains)):
        problems.append(f"net {net} is routed but gains no pin")
    for net, pins in sorted(losses.items()):
        listed = set(patch["cut"].get(net, []))
        if listed != pins:
            problems.append(f"net {net} loses {sorted(pins)} but the cut lists {sorted(listed)}")
    for net in sorted(set(patch["cut"]) - set(losses)):
        problems.append(f"net {net} is cut but loses no pin")
    if problems:
        raise Fail("; ".join(problems))
    return sorted(set(gains) - routed)


# DEF NETS
def split_def(path):
    """Text before NETS, the net statements by name in order, and the text after END NETS."""
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise Fail(f"{path}: no NETS section")
    body = text[start.end():end.start()]
    nets = {}
    for statement in body.split(";\n"):
        if not statement.strip():
            continue
        name = statement.split()[1]
        nets[name] = statement.strip()
    return text[:start.end()], nets, text[end.start():]


def parse_net(statement):
    """Head (name, pins and options) and the wire elements as strings."""
    match = re.search(r"\n\s*\+ (ROUTED|FIXED|COVER|NOSHIELD) ", statement)
    if not match:
        return statement, []
    head = statement[:match.start()]
    wiring = statement[match.start():]
    tail = ""
    option = re.search(r"\n\s*\+ (?!ROUTED|FIXED|COVER|NOSHIELD)", wiring)
    if option:
        wiring, tail = wiring[:option.start()], wiring[option.start():]
    elements = []
    for part in re.split(r"\n\s*\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |\bNEW\b", wiring):
        part = " ".join(part.split())
        if part:
            elements.append(part)
    return head + tail, elements


def net_pins(head):
    return set(re.findall(r"\( (\S+) (\S+) \)", head.split("\n + ")[0]))


def write_net(head, elements, kind="ROUTED"):
    if not elements:
        return head
    lines = [head, f"      + {kind} {elements[0]}"]
    lines += [f"      NEW {element}" for element in elements[1:]]
    return "\n".join(lines)


def write_def(path, before, nets, after):
    with open(path, "w") as out:
        out.write(before)
        for statement in nets.values():
            out.write("    " + statement.strip() + " ;\n")
        out.write(after)


def element_layers(element):
    """Routing layer of a wire, or the via's name, of one element."""
    tokens = element.split()
    names = [token for token in tokens if re.match(r"^(Metal\d|TopMetal\d|Via\d|TopVia\d|Cont)", token)]
    return names


def element_allowed(element):
    for name in element_layers(element):
        if name.startswith(("Metal", "TopMetal")) and name not in ALLOWED_LAYERS:
            return False
        if name.startswith(("Via", "TopVia")) and not name.startswith(ALLOWED_VIAS):
            return False
    return True


def element_via(element):
    """(layer, via, x, y) of a via element, else None."""
    match = re.match(r"^(\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) (\S+)$", element)
    if match and not match.group(4).startswith("("):
        return match.group(1), match.group(4), int(match.group(2)), int(match.group(3))
    return None


def element_points(element):
    """Layer and points of a wire element, with '*' resolved."""
    layer = element.split()[0]
    points = []
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", element):
        px = points[-1][0] if x == "*" and points else x
        py = points[-1][1] if y == "*" and points else y
        points.append((int(px), int(py)))
    return layer, points


# CELL PINS
def read_pin_shapes(lef_paths):
    macros = {}
    for path in lef_paths:
        macro = pin = layer = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                macros[macro] = {"size": None, "pins": {}}
            elif macro and fields[0] == "SIZE":
                macros[macro]["size"] = (float(fields[1]), float(fields[3]))
            elif macro and fields[0] == "PIN":
                pin = fields[1]
                macros[macro]["pins"][pin] = []
            elif pin and fields[0] == "LAYER":
                layer = fields[1]
            elif pin and fields[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in fields[1:5])
                macros[macro]["pins"][pin].append((layer, x1, y1, x2, y2))
            elif pin and fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif macro and fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = None
    return macros


def components(before):
    placed = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ \S+)* \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", before, re.M):
        placed[name] = (master, int(x), int(y), orient)
    return placed


def pin_rects(macros, placed, inst, pin, dbu=1000):
    if inst not in placed:
        raise Fail(f"component {inst} not found")
    master, x, y, orient = placed[inst]
    if master not in macros or pin not in macros[master]["pins"]:
        raise Fail(f"pin {pin} of {master} not found in the LEF")
    width, height = macros[master]["size"]
    rects = []
    for layer, x1, y1, x2, y2 in macros[master]["pins"][pin]:
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        else:
            raise Fail(f"orientation {orient} of {inst} is not handled")
        rects.append((layer, x + round(box[0] * dbu), y + round(box[1] * dbu), x + round(box[2] * dbu), y + round(box[3] * dbu)))
    return rects


def touches(element, rects):
    """Whether a Metal1 wire or a Via1 of the element lies on the pin's shapes."""
    via = element_via(element)
    if via:
        layer, name, px, py = via
        return layer == "Metal1" and any(r[0] == "Metal1" and r[1] <= px <= r[3] and r[2] <= py <= r[4] for r in rects)
    layer, points = element_points(element)
    if layer != "Metal1" or not points:
        return False
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return any(r[0] == "Metal1" and min(xs) <= r[3] and max(xs) >= r[1] and min(ys) <= r[4] and max(ys) >= r[2] for r in rects)


# COMMANDS
def command_check(patch_path):
    patch = read_patch(patch_path)
    unwired = check_patch(patch)
    for net in unwired:
        print(f"net {net} gains a pin and no wire")
    print(f"PASS patch {patch_path}: {len(patch['use'])} spares, {len(patch['move'])} pins, "
          f"{len(patch['new'])} new nets, {len(patch['cut'])} cut nets, {len(patch['route'])} routed nets, "
          f"{len(patch_nets(patch))} nets in all")


VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}


def via_layers(name):
    for prefix, layers in VIA_LAYERS.items():
        if name.startswith(prefix + "_") or name == prefix:
            return layers
    return None


def on_segment(point, points):
    (x1, y1), (x2, y2) = points[0], points[-1]
    x, y = point
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def elements_at(kept, layer, point):
    """Segments ending at the point, segments running through it, vias on it and patches anchored at it."""
    ends, through, vias, patches = [], [], [], []
    for element in kept:
        via = element_via(element)
        if via:
            layers = via_layers(via[1])
            if layers and layer in layers and (via[2], via[3]) == point:
                vias.append(element)
            continue
        element_layer, points = element_points(element)
        if element_layer != layer or not points:
            continue
        if "RECT" in element.split():
            if points[0] == point:
                patches.append(element)
        elif len(points) >= 2:
            if point in (points[0], points[-1]):
                ends.append(element)
            elif on_segment(point, points):
                through.append(element)
    return ends, through, vias, patches


def prune(elements, via_element, pin_point):
    """Takes the via on the pin and the dead branch that served only the pin, down to the first joint, through
    layers below Metal5. A via that may not change ends the walk with the segment below it, so that no via is left
    without its landing; the rest of the branch stays as a stub. Returns the kept and the taken elements."""
    taken = [via_element]
    kept = [element for element in elements if element != via_element]
    frontier = [("Metal2", pin_point)]
    while frontier:
        layer, point = frontier.pop()
        ends, through, vias, patches = elements_at(kept, layer, point)
        if through or len(ends) + len(vias) != 1:
            continue
        if ends:
            segment = ends[0]
            _, points = element_points(segment)
            other = points[-1] if points[0] == point else points[0]
            _, _, far_vias, _ = elements_at([element for element in kept if element != segment], layer, other)
            if any(not element_allowed(via) for via in far_vias):
                continue
            step = [segment]
            frontier.append((layer, other))
        else:
            via = element_via(vias[0])
            if not element_allowed(vias[0]):
                continue
            bottom, top = via_layers(via[1])
            step = [vias[0]]
            frontier.append((top if layer == bottom else bottom, point))
        taken += patches + step
        kept = [element for element in kept if element not in patches and element not in step]
    return kept, taken


def command_cut(patch_path, source, target, lefs):
    patch = read_patch(patch_path)
    check_patch(patch)
    before, nets, after = split_def(source)
    macros = read_pin_shapes(lefs)
    placed = components(before)
    for net, pins in patch["cut"].items():
        if net not in nets:
            raise Fail(f"cut net {net} not in {source}")
        head, elements = parse_net(nets[net])
        if not elements:
            print(f"cut {net}: the net has no wire")
            continue
        kept = list(elements)
        for inst, pin in pins:
            rects = pin_rects(macros, placed, inst, pin)
            on_pin = [element for element in kept if touches(element, rects)]
            if not on_pin:
                raise Fail(f"no wire of {net} lies on {inst}/{pin}")
            taken = []
            for element in on_pin:
                via = element_via(element)
                if via:
                    kept, pruned = prune(kept, element, (via[2], via[3]))
                    taken += pruned
                else:
                    kept.remove(element)
                    taken.append(element)
            for element in taken:
                if not element_allowed(element):
                    raise Fail(f"cut of {net} at {inst}/{pin} would take {element}")
                print(f"cut {net} at {inst}/{pin}: {element}")
        nets[net] = write_net(head, kept)
    write_def(target, before, nets, after)


def command_hold(patch_path, source, target):
    read_patch(patch_path)
    before, nets, after = split_def(source)
    held = 0
    for name, statement in nets.items():
        head, elements = parse_net(statement)
        if elements:
            nets[name] = write_net(head, elements, "FIXED")
            held += 1
    write_def(target, before, nets, after)
    print(f"held {held} nets")


def command_splice(patch_path, base_path, routed_path, target):
    patch = read_patch(patch_path)
    before, base, after = split_def(base_path)
    _, routed, _ = split_def(routed_path)
    listed = set(patch["route"]) | set(patch["cut"])
    problems = []
    for name, statement in base.items():
        head, elements = parse_net(statement)
        if name not in routed:
            problems.append(f"net {name} missing from the routed file")
            continue
        _, new_elements = parse_net(routed[name])
        removed = [element for element in elements if element not in new_elements]
        added = [element for element in new_elements if element not in elements]
        if removed:
            problems.append(f"the router took {len(removed)} wires of {name}, first {removed[0]}")
        if added and name not in listed:
            problems.append(f"the router added wire to {name}, which the patch does not route")
        bad = [element for element in added if not element_allowed(element)]
        if bad:
            problems.append(f"the router put {len(bad)} wires of {name} outside Metal1 to Metal4, first {bad[0]}")
        if name in listed:
            if not added and name in patch["route"]:
                problems.append(f"routed net {name} got no wire")
            base[name] = write_net(head, elements + added)
            print(f"splice {name}: {len(added)} wires")
    if problems:
        raise Fail("; ".join(problems))
    write_def(target, before, base, after)


def sections(path):
    text = open(path).read()
    parts = {}
    for name in ("DIEAREA", "ROWS", "TRACKS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "REGIONS", "GROUPS"):
        if name == "DIEAREA":
            parts[name] = "\n".join(re.findall(r"^DIEAREA .*$", text, re.M))
        elif name in ("ROWS", "TRACKS"):
            parts[name] = "\n".join(re.findall(rf"^{name[:-1]} .*$", text, re.M))
        else:
            match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
            parts[name] = match.group(1) if match else ""
    return parts


def command_compare(patch_path, start_path, final_path, report_path):
    patch = read_patch(patch_path)
    listed = patch_nets(patch)
    cut_pins = {net: set(pins) for net, pins in patch["cut"].items()}
    _, start, _ = split_def(start_path)
    _, final, _ = split_def(final_path)
    problems = []
    lines = []
    start_parts, final_parts = sections(start_path), sections(final_path)
    for name in start_parts:
        if start_parts[name] != final_parts[name]:
            problems.append(f"{name} differs")
    changed = []
    for name in sorted(set(start) | set(final)):
        if name not in final:
            problems.append(f"net {name} removed")
            continue
        head_final, final_elements = parse_net(final[name])
        if name not in start:
            if name not in patch["new"]:
                problems.append(f"net {name} is new but not in the patch")
            changed.append(name)
            bad = [element for element in final_elements if not element_allowed(element)]
            if bad:
                problems.append(f"new net {name} has {len(bad)} wires outside Metal1 to Metal4, first {bad[0]}")
            lines.append(f"{name:32s} new      pins +{len(net_pins(head_final))} wires +{len(final_elements)}")
            continue
        head_start, start_elements = parse_net(start[name])
        if head_start == head_final and start_elements == final_elements:
            continue
        changed.append(name)
        if name not in listed:
            problems.append(f"net {name} changed but is not in the patch")
        lost = [element for element in start_elements if element not in final_elements]
        gained = [element for element in final_elements if element not in start_elements]
        pins_lost = net_pins(head_start) - net_pins(head_final)
        pins_gained = net_pins(head_final) - net_pins(head_start)
        if pins_lost != cut_pins.get(name, set()):
            problems.append(f"net {name} lost pins {sorted(pins_lost)}, the patch cuts {sorted(cut_pins.get(name, set()))}")
        for element in lost:
            if not element_allowed(element):
                problems.append(f"net {name} lost {element} at or above Metal5")
        for element in gained:
            if not element_allowed(element):
                problems.append(f"net {name} gained {element} outside Metal1 to Metal4")
        if lost and not pins_lost:
            problems.append(f"net {name} lost {len(lost)} wires with no load leaving, first {lost[0]}")
        lines.append(f"{name:32s} changed  pins -{len(pins_lost)} +{len(pins_gained)} wires -{len(lost)} +{len(gained)}")
    with open(report_path, "w") as report:
        report.write(f"# Wire comparison of {final_path} against {start_path}, patch {patch_path}\n")
        report.write("# net                            kind     pins and wire elements lost (-) and gained (+)\n")
        for line in lines:
            report.write(line + "\n")
        report.write(f"nets_changed {len(changed)}\n")
        report.write(f"patch_nets {len(listed)}\n")
        for problem in problems:
            report.write(f"FAIL {problem}\n")
        report.write(("CHECK FAIL" if problems else "CHECK PASS") + " wires\n")
    print(open(report_path).read(), end="")
    if problems:
        raise Fail(f"{len(problems)} problems")


def command_markers(patch_path, report_path):
    patch = read_patch(patch_path)
    text = open(report_path).read()
    blocks = [block for block in re.split(r"(?=^violation type:)", text, flags=re.M) if block.strip()]
    stubs, others = [], []
    for block in blocks:
        kind = re.match(r"violation type: (\S+)", block)
        nets = re.findall(r"net:(\S+)", block)
        if not kind:
            raise Fail(f"unreadable marker in {report_path}: {block.strip()[:80]}")
        if kind.group(1) == "DeadEnd" and nets and all(net in patch["cut"] for net in nets):
            stubs.append(nets[0])
        else:
            others.append(f"{kind.group(1)} {' '.join(nets)}")
    print(f"markers {len(blocks)}: {len(stubs)} dead ends of cut stubs, {len(others)} others")
    for net in stubs:
        print(f"stub {net}")
    if others:
        raise Fail("; ".join(others[:10]))


def main(argv):
    commands = {"check": (command_check, 1), "cut": (command_cut, None), "hold": (command_hold, 3),
                "splice": (command_splice, 4), "compare": (command_compare, 4),
                "markers": (command_markers, 2)}
    if len(argv) < 2 or argv[1] not in commands:
        print(__doc__)
        return 2
    function, count = commands[argv[1]]
    arguments = argv[2:]
    try:
        if count is None:
            if len(arguments) < 4:
                raise Fail("cut needs PATCH IN OUT and the LEF files")
            function(arguments[0], arguments[1], arguments[2], arguments[3:])
        else:
            if len(arguments) != count:
                raise Fail(f"{argv[1]} takes {count} arguments")
            function(*arguments)
    except (Fail, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {argv[1]}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
