#!/usr/bin/env python3
import argparse
import hashlib
import json
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?l?gcp)")
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
DRIVE = re.compile(r"_\d+$")


# LIBRARY PINS
def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


# NETLIST
class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self.declare_ports(words[0], words[1])
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                raise SystemExit(f"netlist {path}: assign statements are not handled: {statement[:80]}")
            else:
                self.add_instance(statement, library, path)
        for name, direction in self.ports.items():
            if direction == "input":
                self.set_driver(name, ("port", name, ""))
            else:
                self.loads.setdefault(name, []).append(("port", name, ""))

    def declare_ports(self, direction, text):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text)
        names = (match.group(3) if match else text).replace(" ", "").split(",")
        for name in names:
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def set_driver(self, net, source):
        if net in self.driver:
            raise SystemExit(f"net {net} has two drivers: {self.driver[net]} and {source}")
        self.driver[net] = source

    def add_instance(self, statement, library, path):
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"netlist {path}: statement not understood: {statement[:80]}")
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        if master not in library:
            raise SystemExit(f"netlist {path}: no LEF view of {master}")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", connections):
            nets = parse_nets(value)
            if len(nets) == 1:
                pins[pin] = nets[0]
                continue
            for offset, net in enumerate(nets):
                pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            if net is None:
                continue
            direction = library[master].get(pin)
            if direction is None:
                raise SystemExit(f"netlist {path}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                self.set_driver(net, ("cell", name, pin))
            else:
                self.loads.setdefault(net, []).append(("cell", name, pin))


def split_statements(body):
    statement = []
    for piece in re.split(r"(;)", body):
        if piece == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(piece)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def parse_nets(value):
    value = value.strip()
    if value.startswith("{"):
        value = value[1:-1]
    nets = []
    for token in re.findall(r"\\\S+|[^\s,]+", value):
        if re.match(r"^\d+'[bh]", token):
            nets.append("const:" + token)
        else:
            nets.append(unescape(token))
    return nets if nets else [None]


# CELL FUNCTIONS
def read_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell and pin:
            functions[cell][pin] = parse_function(match.group(1))
    return functions


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def both():
        terms = [unary()]
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            inner = either()
            take()
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = either()
    if position[0] != len(tokens):
        raise SystemExit(f"cell function not understood: {text}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values, mask) ^ mask
    results = [evaluate(term, values, mask) for term in tree[1]]
    result = results[0]
    for value in results[1:]:
        result = result & value if kind == "and" else result | value if kind == "or" else result ^ value
    return result


def smt(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], values)})"
    return f"({kind} {' '.join(smt(term, values) for term in tree[1])})"


# RANDOM PATTERNS
# Every cone input gets the same patterns in both netlists, drawn from its name. A few blocks of
# patterns lean towards 0 or 1, so that wide decodes and compares see their rare cases.
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
DENSITIES = [(1, "and"), (3, "and"), (3, "or"), (5, "and"), (5, "or"), (2, "and"), (2, "or"), (8, "and")]


def boundary_pattern(name):
    generator = random.Random(hashlib.sha256(name.encode()).digest())
    block = PATTERNS // len(DENSITIES)
    value = 0
    for index, (draws, mode) in enumerate(DENSITIES):
        part = generator.getrandbits(block)
        for _ in range(draws - 1):
            other = generator.getrandbits(block)
            part = part & other if mode == "and" else part | other
        value |= part << (index * block)
    return value


# CONE SIGNATURES
# A net is known by the structure of its fan-in cone down to register outputs, ports and macro
# pins, which are known by name. Drive strengths, buffers and inverter pairs are left out, so that
# sizing and fanout trees alone change no cone.
class Cones:
    def __init__(self, netlist, library, functions, tag):
        self.netlist = netlist
        self.library = library
        self.functions = functions
        self.tag = tag
        self.memo = {}
        self.table = {}
        self.keys = []
        self.values = {}
        self.defined = set()

    def kind(self, name):
        master = self.netlist.instances[name][0]
        if not master.startswith("sg13g2_"):
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        return "gate"

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key, pending = self.key(current)
            if pending:
                stack.extend(pending)
                if len(stack) > 200000:
                    raise SystemExit(f"cone of {net} has a combinational loop")
                continue
            if key[0] == "same":
                self.memo[current] = key[1]
            else:
                if key not in self.table:
                    self.table[key] = len(self.table)
                    self.keys.append(key)
                self.memo[current] = self.table[key]
            stack.pop()
        return self.memo[net]

    def key(self, net):
        if net is None or net.startswith("const:"):
            return ("const", net), []
        source = self.netlist.driver.get(net)
        if source is None:
            return ("undriven", net), []
        kind, name, pin = source
        if kind == "port":
            return ("port", name), []
        if self.kind(name) != "gate":
            return (self.kind(name), name, pin), []
        master, pins = self.netlist.instances[name]
        inputs = sorted((p, n) for p, n in pins.items() if self.library[master].get(p) != "OUTPUT")
        pending = [n for p, n in inputs if n not in self.memo]
        if pending:
            return None, pending
        if BUFFER.match(master):
            return ("same", self.memo[inputs[0][1]]), []
        if INVERTER.match(master):
            below = self.keys[self.memo[inputs[0][1]]]
            if below[0] == "not":
                return ("same", below[1]), []
            return ("not", self.memo[inputs[0][1]]), []
        return (DRIVE.sub("", master), pin, tuple((p, self.memo[n]) for p, n in inputs)), []

    def gate_inputs(self, net):
        source = self.netlist.driver.get(net) if net else None
        if source is None or source[0] != "cell" or self.kind(source[1]) != "gate":
            return None
        master, pins = self.netlist.instances[source[1]]
        return master, source[2], {p: n for p, n in pins.items() if self.library[master].get(p) != "OUTPUT"}

    def boundary(self, net):
        if net is None or net.startswith("const:"):
            return None
        source = self.netlist.driver.get(net)
        if source is None:
            return f"undriven:{net}"
        if source[0] == "port":
            return f"port:{source[1]}"
        return f"cell:{source[1]}/{source[2]}"

    def order(self, net, done):
        # Gate outputs of the cone not yet in done, inputs ahead of outputs.
        found = []
        stack = [(net, False)]
        seen = set()
        while stack:
            current, expanded = stack.pop()
            if current in done or current in seen:
                continue
            gate = self.gate_inputs(current)
            if gate is None:
                continue
            if expanded:
                seen.add(current)
                found.append(current)
                continue
            stack.append((current, True))
            for input_net in gate[2].values():
                if input_net not in done and input_net not in seen:
                    stack.append((input_net, False))
        return found

    def constant(self, net):
        return MASK if net.endswith("1") else 0

    def value(self, net):
        if net in self.values:
            return self.values[net]
        for current in self.order(net, self.values) + [net]:
            if current in self.values:
                continue
            gate = self.gate_inputs(current)
            if gate is None:
                name = self.boundary(current)
                self.values[current] = self.constant(current) if name is None else boundary_pattern(name)
                continue
            master, pin, inputs = gate
            values = {p: self.value(n) if n is not None else 0 for p, n in inputs.items()}
            self.values[current] = evaluate(self.functions[master][pin], values, MASK)
        return self.values[net]

    def symbol(self, net):
        gate = self.gate_inputs(net)
        if gate is None:
            name = self.boundary(net)
            if name is None:
                return "true" if self.constant(net) else "false"
            return quote("b:" + name)
        return quote(f"{self.tag}:{net}")

    def definitions(self, net, boundaries):
        lines = []
        for current in self.order(net, self.defined):
            master, pin, inputs = self.gate_inputs(current)
            values = {}
            for input_pin, input_net in inputs.items():
                values[input_pin] = self.symbol(input_net)
                if self.gate_inputs(input_net) is None and self.boundary(input_net) is not None:
                    boundaries.add(self.symbol(input_net))
            lines.append(f"(define-fun {self.symbol(current)} () Bool {smt(self.functions[master][pin], values)})")
            self.defined.add(current)
        if self.gate_inputs(net) is None and self.boundary(net) is not None:
            boundaries.add(self.symbol(net))
        return lines

    def endpoints(self):
        found = {}
        for name, (master, pins) in self.netlist.instances.items():
            if self.kind(name) == "gate":
                continue
            for pin, net in pins.items():
                if self.library[master].get(pin) != "OUTPUT":
                    found[(name, pin)] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found


def quote(name):
    return "|" + name.replace("|", "_").replace("\\", "_") + "|"


# PROOFS
# Each pair of nets is shown equal when no input pattern tells them apart.
def prove_equal(pairs, old_cones, new_cones, timeout_ms):
    if not pairs:
        return []
    old_cones.defined = set()
    new_cones.defined = set()
    boundaries = set()
    lines = []
    for old_net, new_net in pairs:
        lines += old_cones.definitions(old_net, boundaries)
        lines += new_cones.definitions(new_net, boundaries)
    script = [f"(set-option :timeout {timeout_ms})"]
    script += [f"(declare-const {name} Bool)" for name in sorted(boundaries)] + lines
    for old_net, new_net in pairs:
        script.append(f"(push)(assert (distinct {old_cones.symbol(old_net)} {new_cones.symbol(new_net)}))(check-sat)(pop)")
    result = subprocess.run(["z3", "-in"], input="\n".join(script), capture_output=True, text=True)
    if "(error" in result.stdout or result.returncode != 0:
        raise SystemExit(f"the solver refused the proof: {result.stdout[:500]} {result.stderr[:500]}")
    answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
    if len(answers) != len(pairs):
        raise SystemExit(f"the solver gave {len(answers)} answers for {len(pairs)} pairs: {result.stdout[-500:]} {result.stderr[-500:]}")
    return [answer == "unsat" for answer in answers]


# One record a line: register or cell with its master, net, and each input connection with its
# source, which is a new net, an instance pin of the start or a port with the registers it reached.
# Brackets inside a name are escaped as the router keeps them, apart from a port's bus bit.
def write_text(patch, path):
    def name(text):
        return text.replace("[", "\\[").replace("]", "\\]")

    def source(reference):
        if "net" in reference:
            return ["net", name(reference["net"])]
        if "instance" in reference:
            return ["instance", name(reference["instance"]), reference["pin"]]
        return ["port", reference["port"]] + [name(sibling) for sibling in reference["siblings"]]

    lines = [f"net {name(net)}" for net in patch["nets"]]
    for kind, records in (("register", patch["registers"]), ("cell", patch["cells"])):
        for record in records:
            lines.append(f"{kind} {name(record['name'])} {record['master']}")
    for records in (patch["registers"], patch["cells"]):
        for record in records:
            for pin, reference in sorted(record["pins"].items()):
                lines.append(" ".join(["connect", name(record["name"]), pin] + source(reference)))
    for record in patch["rewired"]:
        lines.append(" ".join(["rewire", name(record["instance"]), record["pin"]] + source(record["source"])))
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the routed start, for the names the patch reuses")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--module", required=True, help="instance prefix that alone may change")
    parser.add_argument("--max-registers", type=int, required=True)
    parser.add_argument("--max-cells", type=int, required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--timeout-ms", type=int, default=60000)
    parser.add_argument("--out", required=True)
    parser.add_argument("--text", required=True, help="the patch again, one record a line, for the router")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_lef_pins(args.lef)
    functions = read_functions(args.liberty)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    routed = Netlist(args.routed, library)
    old_cones = Cones(old, library, functions, "old")
    new_cones = Cones(new, library, functions, "new")
    # One table of keys for both, so that equal structures get equal numbers.
    new_cones.table = old_cones.table
    new_cones.keys = old_cones.keys

    # CHANGED ENDPOINTS
    # Equal structure settles most ends. Synthesis rebuilds some unchanged logic in another form, so
    # the others are simulated, and those that simulation cannot tell apart are proved.
    old_ends = old_cones.endpoints()
    new_ends = new_cones.endpoints()
    changed = {}
    to_prove = []
    restructured = 0
    for end, net in sorted(new_ends.items()):
        if end not in old_ends:
            changed[end] = net
            continue
        if old_cones.signature(old_ends[end]) == new_cones.signature(net):
            continue
        restructured += 1
        if old_cones.value(old_ends[end]) != new_cones.value(net):
            changed[end] = net
            continue
        to_prove.append(end)
    proved = prove_equal([(old_ends[end], new_ends[end]) for end in to_prove], old_cones, new_cones, args.timeout_ms)
    unproved = [end for end, equal in zip(to_prove, proved) if not equal]
    for end in unproved:
        changed[end] = new_ends[end]

    new_state = sorted({name for name, pin in new_ends if name != "port" and name not in old.instances})
    removed_state = sorted({name for name, pin in old_ends if name != "port" and name not in new.instances})
    changed_registers = sorted({name for name, pin in changed if name != "port" and name in old.instances})
    changed_ports = sorted(pin for name, pin in changed if name == "port")

    # SCOPE
    outside = [name for name in changed_registers + new_state + removed_state if not name.startswith(args.module)]
    outside += [f"port {port}" for port in changed_ports]
    macros_changed = [f"{name}/{pin}" for name, pin in changed if name != "port" and new_cones.kind(name) == "macro"]
    if outside or macros_changed:
        raise SystemExit(f"changes outside {args.module}: {outside + macros_changed}")
    if len(changed_registers) + len(new_state) > args.max_registers:
        raise SystemExit(f"{len(changed_registers) + len(new_state)} registers changed, over the bound of {args.max_registers}: "
                         f"{changed_registers + new_state}")
    if removed_state:
        raise SystemExit(f"registers removed, which this patch does not handle: {removed_state}")

    # NETS OF THE START
    # The routed start is searched for each net of a changed cone, since its repairs rebuilt some of
    # the synthesized logic. Nets of equal structure are taken as they are, nets of equal simulation
    # once proved. A net is found again by its driver, a gate or register of the start.
    routed_cones = Cones(routed, library, functions, "start")
    routed_cones.table = old_cones.table
    routed_cones.keys = old_cones.keys
    by_structure = {}
    by_value = {}
    for net, (kind, name, pin) in sorted(routed.driver.items()):
        if kind == "port" or BUFFER.match(routed.instances[name][0]):
            continue
        by_structure.setdefault(routed_cones.signature(net), (name, pin, net))
        if routed_cones.gate_inputs(net) is not None:
            by_value.setdefault(routed_cones.value(net), (name, pin, net))
    for port, direction in routed.ports.items():
        if direction == "input":
            by_structure[routed_cones.signature(port)] = ("port", port, port)
    refused = set()

    def build():
        cells = {}
        nets = {}
        claims = []

        def reference(net, load_pin=""):
            if net is None or net.startswith("const:"):
                raise SystemExit(f"constant {net} in a changed cone")
            source = new.driver.get(net)
            if source is None:
                raise SystemExit(f"undriven net {net} in a changed cone")
            kind, name, pin = source
            if kind == "cell" and name in new_state:
                nets.setdefault(net, args.prefix + net)
                return {"net": args.prefix + net}
            found = by_structure.get(new_cones.signature(net))
            if found is None and new_cones.gate_inputs(net) is not None and net not in refused:
                found = by_value.get(new_cones.value(net))
                if found is not None:
                    claims.append((found[2], net))
            if found is not None:
                if found[0] == "port":
                    siblings = sorted({f"{n}/{p}" for k, n, p in old.loads.get(found[1], [])
                                       if k == "cell" and p == load_pin and n.startswith(args.module)
                                       and old_cones.kind(n) == "register"})
                    return {"port": found[1], "siblings": siblings}
                return {"instance": found[0], "pin": found[1]}
            if kind != "cell" or new_cones.kind(name) != "gate":
                raise SystemExit(f"net {net} of a changed cone starts at {source}, which the start lacks")
            master, pins = new.instances[name]
            if BUFFER.match(master):
                return reference(next(n for p, n in pins.items() if library[master].get(p) != "OUTPUT"))
            if name not in cells:
                cells[name] = {"name": args.prefix + name, "master": master, "pins": {}}
                for pin_name, pin_net in sorted(pins.items()):
                    if library[master].get(pin_name) == "OUTPUT":
                        nets.setdefault(pin_net, args.prefix + pin_net)
                        cells[name]["pins"][pin_name] = {"net": args.prefix + pin_net}
                    else:
                        cells[name]["pins"][pin_name] = reference(pin_net)
            return {"net": args.prefix + net}

        registers = []
        for name in new_state:
            master, pins = new.instances[name]
            record = {"name": name, "master": master, "pins": {}}
            for pin, net in sorted(pins.items()):
                if library[master].get(pin) == "OUTPUT":
                    nets.setdefault(net, args.prefix + net)
                    record["pins"][pin] = {"net": args.prefix + net}
            registers.append(record)
        for record in registers:
            master, pins = new.instances[record["name"]]
            for pin, net in sorted(pins.items()):
                if library[master].get(pin) != "OUTPUT":
                    record["pins"][pin] = reference(net, pin)
        rewired = []
        for name in changed_registers:
            master, pins = new.instances[name]
            for pin, net in sorted(pins.items()):
                if (name, pin) in changed:
                    rewired.append({"instance": name, "pin": pin, "source": reference(net)})
        return registers, cells, nets, rewired, claims

    # Claims by simulation that fail their proof are refused, and the cones are built again.
    while True:
        registers, cells, nets, rewired, claims = build()
        results = prove_equal(claims, routed_cones, new_cones, args.timeout_ms)
        failed = [new_net for (old_net, new_net), equal in zip(claims, results) if not equal]
        if not failed:
            break
        refused.update(failed)

    if len(cells) > args.max_cells:
        raise SystemExit(f"{len(cells)} gates in the changed cones, over the bound of {args.max_cells}")
    patch = {"registers": registers, "cells": [cells[name] for name in sorted(cells)],
             "nets": sorted(nets.values()), "rewired": rewired}
    json.dump(patch, open(args.out, "w"), indent=1)
    open(args.out, "a").write("\n")
    write_text(patch, args.text)

    # REPORT
    with open(args.report, "w") as report:
        report.write(f"endpoints_restructured {restructured}\nendpoints_proved {len(to_prove) - len(unproved)}\n")
        report.write(f"endpoints_unproved {len(unproved)}\nnets_reused_by_proof {len(claims)}\n")
        report.write(f"registers_new {len(new_state)}\nregisters_changed {len(changed_registers)}\n")
        report.write(f"registers_removed {len(removed_state)}\ncells_new {len(cells)}\nnets_new {len(nets)}\n")
        report.write(f"pins_rewired {len(rewired)}\n")
        for name in new_state:
            report.write(f"new {name}\n")
        for name in changed_registers:
            pins = ",".join(pin for n, pin in changed if n == name)
            report.write(f"changed {name} {pins}\n")
        for master in sorted({cell["master"] for cell in cells.values()}):
            report.write(f"master {master} {sum(1 for cell in cells.values() if cell['master'] == master)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
