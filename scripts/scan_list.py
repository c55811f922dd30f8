#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import INVERTERS, PASS_CELLS, trace_design

CLOCK_GATES = re.compile(r"sg13g2_slgcp_\d+$")


def clock_port(tracer, net, what):
    """The input port at the root of a clock net, through buffers, inverters and clock gates."""
    seen = set()
    while net not in tracer.module.ports:
        if net in seen or net not in tracer.driver:
            raise SystemExit(f"{tracer.module.name}: the clock of {what} does not reach a port (net {net})")
        seen.add(net)
        cell, name, _ = tracer.driver[net]
        if PASS_CELLS.match(cell) or INVERTERS.match(cell):
            net = tracer.input_net(name, "A")
        elif CLOCK_GATES.match(cell):
            net = tracer.input_net(name, "CLK")
        else:
            raise SystemExit(f"{tracer.module.name}: the clock of {what} passes through {cell} {name}")
    return net


def chain_clock(tracer, flops, chain, blocks):
    clocks = set()
    for name, count in flops:
        if count == 1:
            clocks.add(clock_port(tracer, tracer.input_net(name, "CLK"), name))
        else:
            inner = blocks[name]
            clocks.add(clock_port(tracer, tracer.block_input(name, inner), f"{name}.{inner}"))
    if len(clocks) != 1:
        raise SystemExit(f"{tracer.module.name}: chain {chain} holds flops of {', '.join(sorted(clocks))}")
    return clocks.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], help="NETLIST:MODULE:CHAINS of a placed partition")
    parser.add_argument("--block-clock", default="smp_clk", help="clock pin of the placed partition")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    tracer, chains, _ = trace_design(args.netlist, args.top, args.chains, args.models, args.block)
    block_names = {entry.rsplit(":", 2)[1] for entry in args.block}
    instances = {name: cell for cell, name, _ in tracer.module.instances}
    blocks = {name: args.block_clock for name, cell in instances.items() if cell in block_names}

    # Each partition segment is named by the chain inside it.
    inner_chain = {}
    for chain, result in enumerate(chains):
        for name, index in result["segments"]:
            inner_chain[(chain, name)] = f"chain {index}"

    lines = [f"Scan chains of {args.top}, traced from the routed netlist {args.netlist.rsplit('/', 1)[-1]}", ""]
    lines.append(f"{'chain':<6} {'scan in':<12} {'scan out':<13} {'clock':<8} {'length':>6}  contents")
    total = 0
    for chain, result in enumerate(chains):
        clock = chain_clock(tracer, result["flops"], chain, blocks)
        parts = [f"{name} {inner_chain[(chain, name)]}" for name, count in result["flops"] if count > 1]
        own = sum(1 for _, count in result["flops"] if count == 1)
        contents = ", ".join(parts + ([f"{own} flops of {args.top}"] if own else []))
        lines.append(f"{chain:<6} {f'scan_in[{chain}]':<12} {f'scan_out[{chain}]':<13} {clock:<8} {result['length']:>6}  {contents}")
        total += result["length"]
    lines.append(f"{len(chains)} chains, {total} flops, longest {max(result['length'] for result in chains)}")
    lines.append("")
    lines.append("ORDER (position 1 is the first flop after scan in)")
    for chain, result in enumerate(chains):
        position = 1
        for name, count in result["flops"]:
            if count == 1:
                lines.append(f"{chain} {position} {name}")
            else:
                lines.append(f"{chain} {position}-{position + count - 1} {name} {inner_chain[(chain, name)]}")
            position += count
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"scan chains {args.top}: {len(chains)} chains, {total} flops")


if __name__ == "__main__":
    sys.exit(main())
