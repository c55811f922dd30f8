#!/usr/bin/env python3
import argparse
import re
import sys

# Flip-flop types and the type that each takes with an enable
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$sdff": "$sdffe", "$dffsr": "$dffsre",
           "$dffe": "$dffe", "$adffe": "$adffe", "$aldffe": "$aldffe", "$sdffe": "$sdffe", "$dffsre": "$dffsre"}
CELL = re.compile(r"^(\s*)cell (\S+) (\S+)$")
CONNECT = re.compile(r"^(\s*)connect \\(\S+) (.+)$")
PARAMETER = re.compile(r"^(\s*)parameter \\(\S+) (.+)$")


def blocks(lines):
    """Split a module body into attribute-and-cell blocks and other lines."""
    pending = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.lstrip().startswith("attribute "):
            pending.append(line)
            index += 1
            continue
        match = CELL.match(line)
        if match:
            end = index
            while lines[end].strip() != "end":
                end += 1
            yield "cell", pending + lines[index:end + 1], match.group(2), match.group(3)
            pending = []
            index = end + 1
            continue
        for held in pending:
            yield "line", [held], None, None
        pending = []
        yield "line", [line], None, None
        index += 1


def ports(block):
    return {match.group(2): match.group(3) for match in map(CONNECT.match, block) if match}


def convert(text, gate_type):
    """Turn each flip-flop clocked by a latch clock gate into one on the gate's clock with its enable."""
    out = []
    module_lines = []
    inside = False
    converted = 0
    for line in text.splitlines():
        if line.startswith("module "):
            inside = True
            module_lines = [line]
            continue
        if inside:
            module_lines.append(line)
            if line == "end":
                body, count = convert_module(module_lines[1:-1], gate_type)
                out += [module_lines[0]] + body + ["end"]
                converted += count
                inside = False
            continue
        out.append(line)
    return "\n".join(out) + "\n", converted


def convert_module(lines, gate_type):
    parts = list(blocks(lines))
    gates = {}
    for kind, block, cell_type, name in parts:
        if kind == "cell" and cell_type == gate_type:
            pins = ports(block)
            gates[pins["GCLK"]] = (name, pins)
    if not gates:
        return lines, 0

    # Wires joined to a gated clock at module level are the same clock.
    aliases = [line.split()[1:] for line in lines if line.startswith("  connect ") and len(line.split()) == 3]
    grown = True
    while grown:
        grown = False
        for left, right in aliases:
            for one, other in ((left, right), (right, left)):
                if one in gates and other not in gates:
                    gates[other] = gates[one]
                    grown = True

    body = []
    extra = []
    count = 0
    enables = {}
    for gclk, (name, pins) in sorted(gates.items()):
        if name in enables:
            gates[gclk] = (name, pins) + enables[name]
            continue
        number = len(enables)
        enable = f"$gated_clocks$enable${number}"
        extra += [f"  wire {enable}",
                  f"  cell $or $gated_clocks$or${number}",
                  "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                  "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                  f"    connect \\A {pins['GATE']}", f"    connect \\B {pins['SCE']}", f"    connect \\Y {enable}",
                  "  end"]
        enables[name] = (enable, number)
        gates[gclk] = (name, pins, enable, number)

    for kind, block, cell_type, name in parts:
        if kind == "line":
            body += block
            continue
        if cell_type == gate_type:
            continue
        pins = ports(block)
        clock = pins.get("CLK")
        if clock not in gates:
            body += block
            continue
        if cell_type not in ENABLED:
            sys.exit(f"enables: {name} of type {cell_type} is clocked by {clock}")
        _, gate_pins, enable, number = gates[clock]
        parameters = {match.group(2): match.group(3) for match in map(PARAMETER.match, block) if match}
        if "EN" in pins:
            # The existing enable and the gate's both hold the register.
            held = f"$gated_clocks$held${number}${count}"
            old = pins["EN"] if parameters.get("EN_POLARITY", "1") in ("1", "1'1") else None
            if old is None:
                extra += [f"  wire {held}$n", f"  cell $not $gated_clocks$not${number}${count}",
                          "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1", "    parameter \\Y_WIDTH 1",
                          f"    connect \\A {pins['EN']}", f"    connect \\Y {held}$n", "  end"]
                old = f"{held}$n"
            extra += [f"  wire {held}", f"  cell $and $gated_clocks$and${number}${count}",
                      "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                      "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                      f"    connect \\A {old}", f"    connect \\B {enable}", f"    connect \\Y {held}", "  end"]
            new_enable = held
        else:
            new_enable = enable
        rewritten = []
        for line in block:
            match = CELL.match(line)
            if match:
                rewritten.append(f"{match.group(1)}cell {ENABLED[cell_type]} {name}")
                if "EN" not in pins:
                    rewritten.append(f"{match.group(1)}  parameter \\EN_POLARITY 1")
                continue
            if PARAMETER.match(line) and PARAMETER.match(line).group(2) == "EN_POLARITY":
                rewritten.append(f"{PARAMETER.match(line).group(1)}parameter \\EN_POLARITY 1")
                continue
            connect = CONNECT.match(line)
            if connect and connect.group(2) == "CLK":
                rewritten.append(f"{connect.group(1)}connect \\CLK {gate_pins['CLK']}")
                continue
            if connect and connect.group(2) == "EN":
                rewritten.append(f"{connect.group(1)}connect \\EN {new_enable}")
                continue
            rewritten.append(line)
        if "EN" not in pins:
            rewritten.insert(len(rewritten) - 1, f"    connect \\EN {new_enable}")
        body += rewritten
        count += 1

    # A gated clock that still reaches anything else cannot be turned into enables.
    for gclk in gates:
        users = [line for line in body if re.search(r"(^|\s)" + re.escape(gclk) + r"(\s|$|\[)", line)
                 and not line.lstrip().startswith("wire ")
                 and not (line.startswith("  connect ") and all(word in gates for word in line.split()[1:]))]
        if users:
            sys.exit(f"enables: {gclk} still drives {users[0].strip()}")
    # New wires go first, since a cell may only name a wire declared above it.
    wires = [line for line in extra if line.startswith("  wire ")]
    cells = [line for line in extra if not line.startswith("  wire ")]
    return wires + body + cells, count


def environment(args):
    """The harness around the miter: resets asserted in the first step, held inputs at 0 and, with two
    clocks, at most RATIO rising edges of the first between two rising edges of the second."""
    lines = [f"module survivor_env ({', '.join(f'input {clock}' for clock in args.clocks)});"]
    lines += [f"  wire {name};" for name in args.resets + args.held]
    pins = [f".{name}({name})" for name in args.clocks + args.resets + args.held]
    lines.append(f"  emiter u_miter ({', '.join(pins)});")
    if args.resets:
        lines.append(f"  always @* if ($initstate) assume ({' && '.join('!' + name for name in args.resets)});")
    for name in args.held:
        lines.append(f"  always @* assume (!{name});")
    if args.ratio:
        fast, slow, count = args.ratio
        lines += [f"  reg {fast}_last = 1'b0;", f"  reg {slow}_last = 1'b0;", "  reg [3:0] fast_edges = 4'd0;",
                  f"  wire fast_rise = {fast} && !{fast}_last;", f"  wire slow_rise = {slow} && !{slow}_last;",
                  "  always @($global_clock) begin", f"    {fast}_last <= {fast};", f"    {slow}_last <= {slow};",
                  "    fast_edges <= slow_rise ? {3'd0, fast_rise} : fast_edges + fast_rise;", "  end",
                  f"  always @* if (!slow_rise) assume (fast_edges + fast_rise <= {int(count)});"]
    lines.append("endmodule")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    actions = parser.add_subparsers(dest="action", required=True)
    enables = actions.add_parser("enables", help="turn flip-flops on latch clock gates into enabled ones")
    enables.add_argument("input")
    enables.add_argument("output")
    enables.add_argument("--gate", default="\\sg13g2_slgcp_1", help="the latch clock gate's cell type")
    harness = actions.add_parser("env", help="write the harness around the miter")
    harness.add_argument("--clocks", nargs="+", required=True)
    harness.add_argument("--resets", nargs="*", default=[])
    harness.add_argument("--held", nargs="*", default=[])
    harness.add_argument("--ratio", nargs=3, metavar=("FAST", "SLOW", "EDGES"))
    args = parser.parse_args()
    if args.action == "env":
        environment(args)
        return
    text, count = convert(open(args.input).read(), args.gate)
    open(args.output, "w").write(text)
    print(f"{count} flip-flops on gated clocks take the gate's enable")


if __name__ == "__main__":
    main()
