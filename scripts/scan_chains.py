#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\].,;{}:]")
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")


def net_key(token):
    return re.sub(r"\s+", "", token)


def statements(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)
    tokens = TOKEN.findall(text)
    statement = []
    for token in tokens:
        statement.append(token)
        if token == ";" or token == "endmodule":
            yield statement
            statement = []


def cell_outputs(paths):
    outputs = {}
    for path in paths:
        module = None
        for statement in statements(path):
            words = [word for word in statement if word not in "(),;"]
            if not words:
                continue
            if words[0] == "module":
                module = words[1]
                outputs[module] = set()
            elif words[0] == "output" and module:
                outputs[module].update(word for word in words[1:] if re.fullmatch(r"[A-Za-z_]\w*", word))
            elif words[0] == "endmodule":
                module = None
    return outputs


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def parse_netlist(path):
    modules = {}
    module = None
    for statement in statements(path):
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire"):
            rest = statement[1:-1]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                name = net_key(name)
                if width:
                    module.widths[name] = width
                if head != "wire":
                    module.ports[name] = head
        elif head == "assign":
            raise SystemExit(f"{path}: assign statements are not handled ({' '.join(statement)})")
        else:
            module.instances.append(parse_instance(statement))
    return modules


def parse_instance(statement):
    cell, name = statement[0], net_key(statement[1])
    pins = {}
    index = 3
    while index < len(statement):
        if statement[index] == ".":
            pin = statement[index + 1]
            depth = 0
            nets = []
            index += 2
            while True:
                token = statement[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif token not in "{},":
                    nets.append(net_key(token))
                index += 1
            pins[pin] = nets
        index += 1
    return cell, name, pins


def pin_bits(module, nets):
    bits = []
    for net in nets:
        bits.extend(module.bits(net))
    return bits


class Tracer:
    def __init__(self, module, outputs, blocks):
        self.module = module
        self.outputs = outputs
        self.blocks = blocks
        self.driver = {}
        self.loads = {}
        for cell, name, pins in module.instances:
            block = blocks.get(cell)
            for pin, nets in pins.items():
                if block is not None:
                    bits = pin_bits(module, nets)
                    width = len(bits)
                    for offset, net in enumerate(bits):
                        bit = f"{pin}[{width - 1 - offset}]" if width > 1 or pin in block["buses"] else pin
                        if block["ports"].get(pin) == "output":
                            self.add_driver(net, (cell, name, bit))
                        else:
                            self.loads.setdefault(net, []).append((cell, name, bit))
                    continue
                if cell not in outputs:
                    raise SystemExit(f"{module.name}: no model for cell {cell} ({name})")
                for net in nets:
                    if pin in outputs[cell]:
                        self.add_driver(net, (cell, name, pin))
                    else:
                        self.loads.setdefault(net, []).append((cell, name, pin))
        self.instance = {name: (cell, pins) for cell, name, pins in module.instances}

    def add_driver(self, net, source):
        if net in self.driver:
            raise SystemExit(f"{self.module.name}: net {net} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source

    def input_net(self, name, pin):
        cell, pins = self.instance[name]
        nets = pins.get(pin)
        if not nets or len(nets) != 1:
            raise SystemExit(f"{self.module.name}: {cell} {name} has no single net on {pin}")
        return nets[0]

    def trace(self, chain):
        start = f"scan_out[{chain}]"
        target = f"scan_in[{chain}]"
        net = start
        flops = []
        segments = []
        inversions = 0
        buffers = 0
        seen = set()
        while True:
            if net == target:
                break
            if net in seen:
                raise SystemExit(f"{self.module.name}: chain {chain} loops at net {net}")
            seen.add(net)
            if net not in self.driver:
                where = "an input port" if re.sub(r"\[\d+\]$", "", net) in self.module.ports else "nothing"
                raise SystemExit(f"{self.module.name}: chain {chain} ends at net {net}, driven by {where}")
            cell, name, pin = self.driver[net]
            if cell in self.blocks:
                index = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not index:
                    raise SystemExit(f"{self.module.name}: chain {chain} reaches {name}.{pin}")
                inner = self.blocks[cell]["chains"][int(index.group(1))]
                flops.append((name, inner["length"]))
                segments.append((name, int(index.group(1))))
                inversions += inner["inversions"]
                buffers += inner["buffers"]
                net = self.block_input(name, f"scan_in[{index.group(1)}]")
            elif cell.startswith("sg13g2_sdf"):
                flops.append((name, 1))
                net = self.input_net(name, "SCD")
            elif PASS_CELLS.match(cell):
                buffers += 1
                net = self.input_net(name, "A")
            elif INVERTERS.match(cell):
                inversions += 1
                net = self.input_net(name, "A")
            else:
                raise SystemExit(f"{self.module.name}: chain {chain} passes through {cell} {name}")
        flops.reverse()
        segments.reverse()
        length = sum(count for _, count in flops)
        return {"length": length, "flops": flops, "segments": segments, "inversions": inversions, "buffers": buffers}

    def block_input(self, name, bit):
        for net, loads in self.loads.items():
            for cell, load, pin in loads:
                if load == name and pin == bit:
                    return net
        raise SystemExit(f"{self.module.name}: {name}.{bit} is not connected")


def trace_design(netlist, top, count, models, block_specs):
    outputs = cell_outputs(models)
    blocks = {}
    report = []
    for entry in block_specs:
        path, name, block_count = entry.rsplit(":", 2)
        module = parse_netlist(path)[name]
        tracer = Tracer(module, outputs, {})
        chains = [tracer.trace(chain) for chain in range(int(block_count))]
        check_coverage(module, chains, report)
        check_gates(module, tracer, report)
        buses = {port for port in module.ports if port in module.widths}
        blocks[name] = {"ports": module.ports, "buses": buses, "chains": chains}
        for chain, result in enumerate(chains):
            report.append(f"{name} chain {chain}: {result['length']} flops, {result['buffers']} buffers, {result['inversions']} inverters")

    module = parse_netlist(netlist)[top]
    tracer = Tracer(module, outputs, blocks)
    chains = [tracer.trace(chain) for chain in range(count)]
    check_coverage(module, chains, report)
    check_gates(module, tracer, report)
    return tracer, chains, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], help="NETLIST:MODULE:CHAINS of a placed partition")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--locate", action="append", default=[], help="a flop whose chain and place are reported")
    args = parser.parse_args()

    tracer, chains, report = trace_design(args.netlist, args.top, args.chains, args.models, args.block)
    total_flops = 0
    with open(args.plusargs, "w") as plusargs:
        for chain, result in enumerate(chains):
            plusargs.write(f"+length{chain}={result['length']}\n")
            parts = sorted({name for name, count in result["flops"] if count > 1})
            through = f", through {' '.join(parts)}" if parts else ""
            report.append(f"{args.top} chain {chain}: {result['length']} flops, {result['buffers']} buffers, {result['inversions']} inverters{through}")
            total_flops += result["length"]
    report.append(f"{args.top}: {args.chains} chains, {total_flops} flops in all")
    for name in args.locate:
        report.append(locate_flop(tracer, chains, args.top, name))
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


# The place counts flops from scan_in, with a partition's chain counted in full.
def locate_flop(tracer, chains, top, name):
    for chain, result in enumerate(chains):
        place = 0
        for flop, count in result["flops"]:
            place += count
            if flop != name:
                continue
            cell, pins = tracer.instance[name]
            output = pins.get("Q", [])
            loads = [load for load in tracer.loads.get(output[0], []) if load[2] != "SCD"] if len(output) == 1 else []
            return (f"{top}: {name} ({cell}) on chain {chain}, flop {place} of {result['length']}, "
                    f"its Q also driving {len(loads)} pins off the chain")
    raise SystemExit(f"{top}: {name} is on no chain")


def check_coverage(module, chains, report):
    on_chain = {}
    for chain, result in enumerate(chains):
        for name, count in result["flops"]:
            if count == 1:
                if name in on_chain:
                    raise SystemExit(f"{module.name}: flop {name} is on chains {on_chain[name]} and {chain}")
                on_chain[name] = chain
    flops = [name for cell, name, _ in module.instances if cell.startswith("sg13g2_sdf")]
    missing = [name for name in flops if name not in on_chain]
    if missing:
        raise SystemExit(f"{module.name}: {len(missing)} scan flops on no chain, first {missing[0]}")
    report.append(f"{module.name}: {len(flops)} scan flops, every one on a chain")


# A clock gate whose SCE does not follow scan_en stops its registers in shift whenever the
# functional enable is low, which random shift data hides, so the path is traced here.
def check_gates(module, tracer, report):
    gates = sorted(name for cell, name, _ in module.instances if cell.startswith("sg13g2_slgcp"))
    for name in gates:
        net = tracer.input_net(name, "SCE")
        inversions = 0
        seen = set()
        while net != "scan_en":
            if net in seen or net not in tracer.driver:
                raise SystemExit(f"{module.name}: clock gate {name} takes SCE from net {net}, not from scan_en")
            seen.add(net)
            cell, driver, _ = tracer.driver[net]
            if PASS_CELLS.match(cell):
                net = tracer.input_net(driver, "A")
            elif INVERTERS.match(cell):
                inversions += 1
                net = tracer.input_net(driver, "A")
            else:
                raise SystemExit(f"{module.name}: clock gate {name} takes SCE from {cell} {driver}, not from scan_en")
        if inversions % 2:
            raise SystemExit(f"{module.name}: clock gate {name} takes SCE from scan_en inverted")
    report.append(f"{module.name}: {len(gates)} clock gates, every one enabled by scan_en")


if __name__ == "__main__":
    sys.exit(main())
