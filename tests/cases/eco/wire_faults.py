#!/usr/bin/env python3
"""Writes bad copies of release 2.1's routed DEF for the wire comparison, and of the route stage's DEF for the splice.

  wire_faults.py FINAL.def ROUTED.def FOLDER
"""
import re
import sys

final_path, routed_path, folder = sys.argv[1:]
final = open(final_path).read()
routed = open(routed_path).read()


def net_block(text, name):
    match = re.search(rf"^    - {re.escape(name)} .*?;$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"net {name} not found")
    return match


def add_element(text, name, element):
    match = net_block(text, name)
    block = match.group(0)
    return text[:match.start()] + block[:-1].rstrip() + f"\n      NEW {element} ;" + text[match.end():]


def drop_element(text, name, pattern):
    match = net_block(text, name)
    block = match.group(0)
    lines = block.split("\n")
    for index, line in enumerate(lines):
        if re.search(pattern, line) and line.strip().startswith("NEW"):
            ending = " ;" if lines[index].rstrip().endswith(";") else ""
            del lines[index]
            if ending:
                lines[-1] = lines[-1].rstrip() + " ;"
            return text[:match.start()] + "\n".join(lines) + text[match.end():]
    raise SystemExit(f"no element matching {pattern} in {name}")


cases = {
    "unlisted_net": add_element(final, "_00001_", "Metal2 ( 100000 100000 ) ( * 100480 )"),
    "metal5_gained": add_element(final, "eco_read", "Metal5 ( 980000 1016000 ) ( 981000 * )"),
    "metal5_lost": drop_element(final, r"u_ahb.status_flags\[2\]", r"Metal5 "),
    "cell_moved": re.sub(r"(- spare_c011_buf sg13g2_buf_1 \+ FIXED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 480), final, count=1),
}
for name, text in cases.items():
    if text == final:
        raise SystemExit(f"case {name} changed nothing")
    open(f"{folder}/{name}.def", "w").write(text)
open(f"{folder}/router_took.def", "w").write(drop_element(routed, "_00002_", r"Via1"))
print(f"wrote {len(cases) + 1} cases")
