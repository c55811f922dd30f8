#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import trace_design


def instance_span(text, cell, name):
    spelled = name if not name.startswith("\\") else name + " "
    match = re.search(r"^\s*" + re.escape(cell) + r"\s+" + re.escape(spelled) + r"\s*\(", text, flags=re.M)
    if not match:
        raise SystemExit(f"instance {name} of {cell} not found")
    end = text.index(";", match.end())
    return match.start(), end


def reconnect(text, cell, name, pin, net):
    start, end = instance_span(text, cell, name)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({net})", statement)
    if count != 1:
        raise SystemExit(f"{name} has no pin {pin}")
    return text[:start] + changed + text[end:]


def add_lines(text, module, lines):
    start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, flags=re.M)
    if not start:
        raise SystemExit(f"module {module} not found")
    end = text.index("endmodule", start.end())
    return text[:end] + "".join(f" {line}\n" for line in lines) + text[end:]


def chain_flop(chains, chain, position):
    entry = chains[chain]["flops"][position - 1]
    if entry[1] != 1:
        raise SystemExit(f"position {position} of chain {chain} is the partition {entry[0]}, not a flop")
    return entry[0]


def named_flop(chains, name):
    for chain, result in enumerate(chains):
        for position, (flop, count) in enumerate(result["flops"], start=1):
            if flop == name and count == 1:
                return chain, position
    raise SystemExit(f"flop {name} is on no chain")


def swap_candidate(tracer, register, first, second):
    # The nearest gate, breadth first back from the register's D pin, with both pins on different nets.
    flops = [name for name, (cell, pins) in tracer.instance.items() if pins.get("Q") == ["\\" + register]]
    if len(flops) != 1:
        raise SystemExit(f"register {register}: {len(flops)} flops drive it")
    queue = [tracer.input_net(flops[0], "D")]
    seen = set(queue)
    while queue:
        net = queue.pop(0)
        if net not in tracer.driver:
            continue
        cell, name, _ = tracer.driver[net]
        if name not in tracer.instance or "Q" in tracer.instance[name][1]:
            continue
        pins = tracer.instance[name][1]
        if first in pins and second in pins and pins[first] != pins[second]:
            return name
        for pin, nets in sorted(pins.items()):
            for source in nets:
                if source in tracer.driver and source not in seen:
                    seen.add(source)
                    queue.append(source)
    raise SystemExit(f"register {register}: no gate with pins {first} and {second} in its cone")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--fault", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], help="NETLIST:MODULE:CHAINS of a placed partition")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    words = open(args.fault).read().split()
    module, kind = words[0], words[1]
    settings = dict(word.split("=", 1) for word in words[2:])
    text = open(args.netlist).read()
    tracer, chains, _ = trace_design(args.netlist, module, args.chains, args.models, args.block)

    # FAULTS
    if kind in ("invert_link", "tie_scan_enable", "cut_link"):
        if "instance" in settings:
            name = settings["instance"]
            chain, position = named_flop(chains, name)
        else:
            chain, position = int(settings["chain"]), int(settings["flop"])
            name = chain_flop(chains, chain, position)
        cell, pins = tracer.instance[name]
        if kind == "invert_link":
            source = pins["SCD"][0]
            text = reconnect(text, cell, name, "SCD", "fault_inverted")
            text = add_lines(text, module, ["wire fault_inverted;",
                                            f"sg13g2_inv_1 fault_inverter (.A({source} ), .Y(fault_inverted));"])
        elif kind == "tie_scan_enable":
            text = reconnect(text, cell, name, "SCE", "fault_low")
            text = add_lines(text, module, ["wire fault_low;", "sg13g2_tielo fault_tie (.L_LO(fault_low));"])
        else:
            text = reconnect(text, cell, name, "SCD", "fault_open")
            text = add_lines(text, module, ["wire fault_open;"])
        where = f"chain {chain}, flop {position} ({name})"
    elif kind == "swap_pins":
        first, second = settings["pins"].split(",")
        if "instance" in settings:
            name = settings["instance"]
            if name not in tracer.instance:
                raise SystemExit(f"instance {name} not found")
            cone = ""
        else:
            name = swap_candidate(tracer, settings["register"], first, second)
            cone = f", in the cone of {settings['register']}"
        cell, pins = tracer.instance[name]
        if pins.get(first) == pins.get(second):
            raise SystemExit(f"{name}: pins {first} and {second} are on one net")
        text = reconnect(text, cell, name, first, pins[second][0] + " ")
        text = reconnect(text, cell, name, second, pins[first][0] + " ")
        where = f"{cell} {name}, {first} on {pins[second][0]} and {second} on {pins[first][0]}{cone}"
    elif kind == "tie_gate_enable":
        gates = sorted(name for cell, name, _ in tracer.module.instances if cell.startswith("sg13g2_slgcp"))
        name = gates[int(settings["gate"])]
        cell, _ = tracer.instance[name]
        text = reconnect(text, cell, name, "SCE", "fault_low")
        text = add_lines(text, module, ["wire fault_low;", "sg13g2_tielo fault_tie (.L_LO(fault_low));"])
        where = f"clock gate {name}"
    elif kind == "tie_input":
        port = settings["port"]
        for cell, name, pin in tracer.loads.get(port, []):
            text = reconnect(text, cell, name, pin, "fault_high")
        text = add_lines(text, module, ["wire fault_high;", "sg13g2_tiehi fault_tie (.L_HI(fault_high));"])
        where = f"port {port}, {len(tracer.loads.get(port, []))} loads held high"
    elif kind == "float_output":
        port = settings["port"]
        cell, name, pin = tracer.driver[port]
        text = reconnect(text, cell, name, pin, "fault_dangling")
        text = add_lines(text, module, ["wire fault_dangling;"])
        where = f"port {port} (driver {name})"
    else:
        raise SystemExit(f"unknown fault {kind}")

    with open(args.output, "w") as out:
        out.write(text)
    print(f"{module}: {kind} at {where}")


if __name__ == "__main__":
    sys.exit(main())
