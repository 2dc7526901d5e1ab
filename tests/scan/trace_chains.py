#!/usr/bin/env python3
"""Scan chain tracer for a gate netlist"""

import argparse
import re
import sys

SCAN_PIN = "SCD"
FLOP = re.compile(r"sg13g2_s?df")
SPARE_PREFIX = "spare_"
TIE_LOW = ("sg13g2_tielo", "L_LO")
FOLLOW_PINS = ("A",)
INVERTERS = ("sg13g2_inv_",)

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)\s*\)")
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def parse(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        for match in MODULE.finditer(text):
            name, _, body = match.groups()
            body_start = match.start(3)
            instances = []
            for inst in INSTANCE.finditer(body):
                cell, inst_name, pins = inst.groups()
                if cell in ("input", "output", "wire", "assign", "inout"):
                    continue
                scd_line = None
                connections = {}
                for pin in CONNECTION.finditer(pins):
                    if pin.group(2).startswith("{"):
                        # Split a concatenation into its bits, most significant first
                        bits = [clean(bit.strip()) for bit in pin.group(2)[1:-1].split(",")]
                        for index, bit in enumerate(reversed(bits)):
                            connections[f"{pin.group(1)}[{index}]"] = bit
                    else:
                        connections[pin.group(1)] = clean(pin.group(2))
                    if pin.group(1) == SCAN_PIN:
                        offset = body_start + inst.start(3) + pin.start()
                        scd_line = text.count("\n", 0, offset) + 1
                instances.append((cell, clean(inst_name), connections, scd_line))
            assigns = dict(
                (clean(left), clean(right))
                for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M))
            modules[name] = {"instances": instances, "assigns": assigns, "file": path}
    return modules


def drivers(module):
    """Map each net to the instance and pin that drive it"""
    table = {}
    for cell, name, connections, scd_line in module["instances"]:
        for pin, net in connections.items():
            if pin in ("Q", "X", "Y", "GCLK") or pin.startswith("scan_out"):
                table[net] = (cell, name, pin, connections, scd_line)
    return table


def trace(modules, module_name, chain):
    """Walk one chain back from scan_out[chain] to a scan_in port bit"""
    module = modules[module_name]
    table = drivers(module)
    net = f"scan_out[{chain}]"
    flops = []
    inverted = False
    for _ in range(1_000_000):
        net = module["assigns"].get(net, net)
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if match:
            return int(match.group(1)), list(reversed(flops)), inverted
        if net not in table:
            raise RuntimeError(f"{module_name}: chain {chain} stops at net {net}, which has no driver")
        cell, name, pin, connections, scd_line = table[net]
        if SCAN_PIN in connections:
            flops.append((name, scd_line, f"{module_name}/{name}"))
            net = connections[SCAN_PIN]
        elif cell in modules:
            # Count the chain of an inner partition and continue from its input
            inner = int(re.fullmatch(r"scan_out\[(\d+)\]", pin).group(1))
            inner_in, inner_flops, inner_inverted = trace(modules, cell, inner)
            flops.extend(reversed([(f"{name}/{f[0]}", None, f[2]) for f in inner_flops]))
            inverted ^= inner_inverted
            net = connections[f"scan_in[{inner_in}]"]
        else:
            follow = [p for p in FOLLOW_PINS if p in connections]
            if not follow:
                raise RuntimeError(f"{module_name}: chain {chain} meets {cell} {name}, which it cannot follow")
            if cell.startswith(INVERTERS):
                inverted = not inverted
            net = connections[follow[0]]
    raise RuntimeError(f"{module_name}: chain {chain} does not end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include file to write")
    parser.add_argument("--break-line", help="file to write the SCD line of the middle flop of chain 0")
    parser.add_argument("--outside", help="file to list the spare flops that an ECO took, which stay off the chains")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = parse(args.netlists)
    lengths = []
    inversions = []
    on_chain = set()
    for chain in range(args.chains):
        port, flops, inverted = trace(modules, args.top, chain)
        if port != chain:
            print(f"trace: chain {chain} starts at scan_in[{port}]")
            return 1
        lengths.append(len(flops))
        inversions.append(int(inverted))
        on_chain.update(f[2] for f in flops)
        print(f"trace: chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}")
        if chain == 0 and args.break_line:
            name, line, _ = flops[len(flops) // 2]
            with open(args.break_line, "w") as out:
                out.write(f"{line}\n")
            print(f"trace: chain 0 is broken for the failing run at {name} (line {line})")

    # Every scan flop of every module that the chains pass must be on a chain
    off_chain = []
    for name, module in modules.items():
        for cell, inst, connections, _ in module["instances"]:
            if SCAN_PIN in connections:
                if f"{name}/{inst}" not in on_chain:
                    off_chain.append(f"{name}/{inst}")
    if off_chain:
        print(f"trace: {len(off_chain)} scan flops are on no chain, first {off_chain[0]}")
        return 1

    # Flops without scan are allowed only as spares, with clock and reset tied low.
    # A spare flop that an ECO took has both on real nets, and is listed because no chain reaches it.
    outside = []
    for name, module in modules.items():
        tied_low = set(
            connections[TIE_LOW[1]] for cell, _, connections, _ in module["instances"]
            if cell.startswith(TIE_LOW[0]) and TIE_LOW[1] in connections)
        spares = 0
        loose = []
        plain = []
        for cell, inst, connections, _ in module["instances"]:
            if not FLOP.match(cell) or SCAN_PIN in connections:
                continue
            nets = [connections.get(pin) for pin in ("CLK", "RESET_B")]
            if not inst.startswith(SPARE_PREFIX):
                plain.append(f"{name}/{inst}")
            elif all(net in tied_low for net in nets):
                spares += 1
            elif all(net is not None and net not in tied_low for net in nets):
                pins = ", ".join(f"{pin} {connections[pin]}" for pin in ("CLK", "RESET_B", "D", "Q") if pin in connections)
                print(f"trace: {name}: spare flop {inst} is taken into the logic and off the chains ({pins})")
                outside.append(f"{name}/{inst}")
            else:
                loose.append(f"{name}/{inst}")
        if plain:
            print(f"trace: {name}: {len(plain)} flops without scan, first {plain[0]}")
            return 1
        if loose:
            print(f"trace: {name}: {len(loose)} spare flops neither held in reset nor fully taken, first {loose[0]}")
            return 1
        print(f"trace: {name}: spare flops: {spares}, held in reset and off the chains")
    if outside:
        print(f"trace: spare flops taken into the logic, outside the chains: {' '.join(outside)}")
    if args.outside:
        with open(args.outside, "w") as out:
            out.writelines(f"{flop}\n" for flop in outside)

    with open(args.include, "w") as out:
        out.write("// Generated by tests/scan/trace_chains.py from the placed netlist\n")
        out.write(f"localparam int CHAINS = {args.chains};\n")
        out.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        out.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
        for chain, length in enumerate(lengths):
            out.write(f"    {chain}: return {length};\n")
        out.write("    default: return 0;\n  endcase\nendfunction\n")
        out.write("function automatic bit chain_inverts(input int chain);\n  case (chain)\n")
        for chain, inverted in enumerate(inversions):
            out.write(f"    {chain}: return 1'b{inverted};\n")
        out.write("    default: return 1'b0;\n  endcase\nendfunction\n")

    print(f"trace: {sum(lengths)} scan flops on {args.chains} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
