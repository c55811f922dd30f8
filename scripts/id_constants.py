#!/usr/bin/env python3
import argparse
import filecmp
import re
import shutil
import sys
from pathlib import Path

# ID_MAJOR and the minor revision's tie value, each on a line of its own in the AHB slave
CONSTANTS = {
    "ID_MAJOR": re.compile(r"^(\s*localparam\s+logic\s*\[23:0\]\s*ID_MAJOR\s*=\s*)(24'h[0-9A-Fa-f_]+)(\s*;.*)$"),
    "VALUE": re.compile(r"^(\s*\.VALUE\s*\(\s*)(8'h[0-9A-Fa-f_]+)(\s*\).*)$"),
}


class Refused(Exception):
    pass


def constant_lines(path):
    lines = path.read_text().splitlines(keepends=True)
    found = {}
    for name, pattern in CONSTANTS.items():
        places = [index for index, line in enumerate(lines) if pattern.match(line.rstrip("\n"))]
        if len(places) != 1:
            raise Refused(f"{path}: {name} is set on {len(places)} lines, not on one")
        found[name] = places[0]
    return lines, found


def literal(name, line):
    return CONSTANTS[name].match(line.rstrip("\n")).group(2)


def files_below(folder):
    return sorted(str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file())


def write(source, other, copy, file):
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(source, copy)
    lines, found = constant_lines(copy / file)
    other_lines, other_found = constant_lines(other / file)
    for name, index in found.items():
        match = CONSTANTS[name].match(lines[index].rstrip("\n"))
        ending = lines[index][len(lines[index].rstrip("\n")):]
        lines[index] = match.group(1) + literal(name, other_lines[other_found[name]]) + match.group(3) + ending
    (copy / file).write_text("".join(lines))


def check(source, other, copy, file):
    source_files = files_below(source)
    copy_files = files_below(copy)
    if source_files != copy_files:
        missing = sorted(set(source_files) - set(copy_files))
        extra = sorted(set(copy_files) - set(source_files))
        raise Refused(f"the copy lacks {missing or 'nothing'} and adds {extra or 'nothing'}")
    changed = [name for name in source_files if name != file and not filecmp.cmp(source / name, copy / name, shallow=False)]
    if changed:
        raise Refused(f"the copy changes {', '.join(changed)}")

    # The changed file keeps every line but the two constants, and each of these its text around the value.
    source_lines, source_found = constant_lines(source / file)
    copy_lines, copy_found = constant_lines(copy / file)
    other_lines, other_found = constant_lines(other / file)
    if len(source_lines) != len(copy_lines) or source_found != copy_found:
        raise Refused(f"{file}: the copy has {len(copy_lines)} lines against {len(source_lines)}, or its constants moved")
    allowed = set(source_found.values())
    stray = [index + 1 for index, (old, new) in enumerate(zip(source_lines, copy_lines)) if old != new and index not in allowed]
    if stray:
        raise Refused(f"{file}: the copy changes line {', '.join(map(str, stray))} beside the constants")
    changes = []
    for name, index in source_found.items():
        old = CONSTANTS[name].match(source_lines[index].rstrip("\n"))
        new = CONSTANTS[name].match(copy_lines[index].rstrip("\n"))
        if (old.group(1), old.group(3)) != (new.group(1), new.group(3)) or source_lines[index][-1:] != copy_lines[index][-1:]:
            raise Refused(f"{file}:{index + 1}: the copy changes more than the value of {name}")
        wanted = literal(name, other_lines[other_found[name]])
        if new.group(2) != wanted:
            raise Refused(f"{file}:{index + 1}: {name} is {new.group(2)} in the copy, not {wanted} as in {other / file}")
        if old.group(2) != new.group(2):
            changes.append(f"line {index + 1} {name} {old.group(2)} to {new.group(2)}")
    print(f"PASS copy of {source}: {len(source_files)} files, {file} differs in {len(changes)} lines "
          f"({', '.join(changes) or 'none'}), every other line and file equal")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--source", type=Path, required=True, help="folder whose copy takes the other's constants")
    parser.add_argument("--other", type=Path, required=True, help="folder whose constants the copy takes")
    parser.add_argument("--copy", type=Path, required=True)
    parser.add_argument("--file", default="top/ahb_slave.sv", help="the file that sets both, below each folder")
    args = parser.parse_args()
    try:
        if args.action == "write":
            write(args.source, args.other, args.copy, args.file)
        else:
            check(args.source, args.other, args.copy, args.file)
    except (Refused, OSError) as error:
        print(f"FAIL copy of {args.source}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
