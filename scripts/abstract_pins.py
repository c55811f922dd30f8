#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

MACRO_WORDS = ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE")
HEADER_WORDS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "PROPERTYDEFINITIONS")


def number(text):
    return f"{float(text):.3f}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def by_place(shape):
    words = shape.split()
    return [word if index == 0 and not re.fullmatch(r"-?[\d.]+", word) else float(word) for index, word in enumerate(words)]


# LEF TO LIST
# One line an item, each opening with its key: the macro's own statements, then a pin's direction
# and use and each of its port shapes, then each obstruction shape by layer. A pin's antenna
# statements go on one line of their own, under a key of their own.
def reduce(path):
    macro = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstruction = False
    in_port = False
    for line_number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        where = f"{path} line {line_number}"
        if words[0] == "MACRO":
            if macro is not None:
                sys.exit(f"FAIL abstract list: {path} holds more than one macro")
            macro = {"name": words[1], "lines": []}
        elif macro is None:
            if words[0] not in HEADER_WORDS:
                sys.exit(f"FAIL abstract list: {where} is not understood: {line}")
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": [], "antenna": []}
            pins[words[1]] = pin
        elif words[0] == "OBS":
            in_obstruction = True
            layer = None
        elif words[0] == "PORT":
            in_port = True
            layer = None
        elif words[0] == "END":
            if len(words) == 1:
                in_port = False
                in_obstruction = False
                layer = None
            elif pin is not None and words[1] in pins:
                pin = None
            elif words[1] == macro["name"]:
                break
            else:
                sys.exit(f"FAIL abstract list: {where} ends {words[1]}, which is open nowhere")
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                sys.exit(f"FAIL abstract list: {where} holds a shape on no layer")
            rect = " ".join(number(value) for value in words[1:5])
            if in_obstruction:
                obstructions.setdefault(layer, []).append(rect)
            elif pin is not None and in_port:
                pin["shapes"].append(f"{layer} {rect}")
            else:
                sys.exit(f"FAIL abstract list: {where} holds a shape outside any port or obstruction")
        elif pin is not None and words[0] in ("DIRECTION", "USE"):
            pin[words[0].lower()] = words[1]
        elif pin is not None and words[0] == "SHAPE":
            pin["shape"] = words[1]
        elif pin is not None and words[0].startswith("ANTENNA"):
            pin["antenna"].append(" ".join(words))
        elif pin is None and not in_obstruction and words[0] in MACRO_WORDS:
            values = [number(value) if re.fullmatch(r"-?[\d.]+", value) else value for value in words[1:] if value != "BY"]
            macro["lines"].append(f"{words[0].lower()} {' '.join(values)}")
        else:
            sys.exit(f"FAIL abstract list: {where} is not understood: {line}")
    if macro is None or not pins:
        sys.exit(f"FAIL abstract list: {path} holds no macro with pins")

    items = {}
    items[f"macro {macro['name']}"] = sorted(macro["lines"])
    for name in sorted(pins, key=natural):
        data = pins[name]
        head = f"direction {data['direction']} use {data['use']}" + (f" shape {data['shape']}" if "shape" in data else "")
        items[f"pin {name}"] = [head] + [f"port {shape}" for shape in sorted(data["shapes"], key=by_place)]
        if data["antenna"]:
            items[f"antenna {name}"] = ["; ".join(sorted(data["antenna"]))]
    for name in sorted(obstructions):
        items[f"obs {name}"] = [f"rect {rect}" for rect in sorted(obstructions[name], key=by_place)]
    return items


def write(items):
    return [f"{key} {line}" for key, lines in items.items() for line in lines]


def read_list(path):
    items = {}
    for raw in open(path):
        line = raw.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        kind, name, rest = (line.split(" ", 2) + [""])[:3]
        items.setdefault(f"{kind} {name}", []).append(rest)
    if not items:
        sys.exit(f"FAIL abstract comparison: {path} holds no items")
    return items


def read_exceptions(path, level):
    excused = {}
    for number_, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\S+) (macro|pin|obs) (\S+): *(.*)", line)
        if not match:
            sys.exit(f"FAIL abstract comparison: {path} line {number_} is not LEVEL KIND NAME: REASON")
        if not match.group(4):
            sys.exit(f"FAIL abstract comparison: {path} line {number_} gives no reason")
        if match.group(1) == level:
            excused[f"{match.group(2)} {match.group(3)}"] = match.group(4)
    return excused


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list")
    listing.add_argument("--lef", required=True)
    listing.add_argument("--source", required=True, help="the release, commit and run that made the abstract")
    listing.add_argument("--output", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--lef", required=True)
    compare.add_argument("--level", required=True)
    compare.add_argument("--list", required=True, help="the committed list of the release compared against")
    compare.add_argument("--exceptions", required=True)
    compare.add_argument("--report", required=True)
    args = parser.parse_args()

    items = reduce(args.lef)
    if args.command == "list":
        digest = hashlib.sha256(open(args.lef, "rb").read()).hexdigest()
        header = [f"# Generated by scripts/abstract_pins.py list --lef {args.lef} (sha256 {digest})",
                  f"# from {args.source}"]
        with open(args.output, "w") as out:
            out.write("\n".join(header + write(items)) + "\n")
        print(f"abstract list {args.output}: {sum(key.startswith('pin ') for key in items)} pins, "
              f"{sum(len(lines) for key, lines in items.items() if key.startswith('obs '))} obstruction shapes")
        return 0

    # COMPARISON
    # Outline, pins and obstructions must equal the list, item by item, unless the exceptions
    # give the item with its reason. Antenna figures follow the routing inside, so they are listed
    # as information.
    base = read_list(args.list)
    excused = read_exceptions(args.exceptions, args.level)
    lines = [f"abstract {args.lef}", f"against {args.list}", ""]
    faults, pardoned, antenna = [], [], []
    for key in sorted(set(base) | set(items), key=lambda key: (key.split()[0], natural(key.split(" ", 1)[1]))):
        before, after = base.get(key, []), items.get(key, [])
        if sorted(before) == sorted(after):
            continue
        gone = sorted(set(before) - set(after))
        added = sorted(set(after) - set(before))
        detail = [f"  - {line}" for line in gone[:10]] + [f"  + {line}" for line in added[:10]]
        if len(gone) > 10 or len(added) > 10:
            detail.append(f"  ({len(gone)} lines gone and {len(added)} new in all)")
        if key.startswith("antenna "):
            antenna.append(key)
            lines += [f"information: {key} differs"] + detail
        elif key in excused:
            pardoned.append(key)
            lines += [f"excused: {key} differs, {excused[key]}"] + detail
        else:
            faults.append(key)
            lines += [f"differs: {key}"] + detail
    stale = sorted(set(excused) - set(pardoned))
    lines += [f"stale exception: {key} does not differ" for key in stale]

    pins = sum(key.startswith("pin ") for key in base)
    shapes = sum(len(rows) for key, rows in base.items() if key.startswith("obs "))
    layers = sum(key.startswith("obs ") for key in base)
    tail = f"{len(pardoned)} differences excused; antenna data differs on {len(antenna)} pins"
    if faults or stale:
        problems = [f"{len(faults)} differences not excused ({', '.join(faults[:8])}{', ...' if len(faults) > 8 else ''})"] if faults else []
        problems += [f"{len(stale)} exceptions match nothing"] if stale else []
        verdict = f"FAIL abstract comparison {args.level}: {'; '.join(problems)}; {tail}"
    else:
        verdict = f"PASS abstract comparison {args.level}: outline, {pins} pins and {shapes} obstruction shapes on {layers} layers as listed; {tail}"
    lines += ["", verdict]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(verdict)
    return 1 if faults or stale else 0


if __name__ == "__main__":
    sys.exit(main())
