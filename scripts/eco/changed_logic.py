#!/usr/bin/env python3
"""Registers whose logic differs between two synthesized netlists of one level."""

import re
import sys
from pathlib import Path

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", re.M)


def fail(message):
    print(f"changed_logic: FAIL: {message}")
    sys.exit(1)


def clean(name):
    return name.strip().lstrip("\\").replace(" ", "")


def register_name(instance):
    return re.sub(r"\$_\w+_$", "", clean(instance))


# Read the cells, and the registers with the nets on their inputs
def read(path):
    text = Path(path).read_text()
    alias = {}
    for left, right in ASSIGN.findall(text):
        alias[clean(left)] = clean(right)

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    driver = {}
    cells = {}
    for kind, name, body in INSTANCE.findall(text):
        if kind in {"module", "input", "output", "wire", "assign"}:
            continue
        pins = {pin: resolve(clean(net)) for pin, net in PIN.findall(body)}
        cells[clean(name)] = (kind, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = clean(name)
    if not cells:
        fail(f"no cells read from {path}")
    return cells, driver


def is_register(kind):
    return kind.startswith("sg13g2_") and re.search(r"_(s?dfr|dfr|dll|sdf|df)", kind) is not None


# Registers, ports and macros that reach each register's inputs through logic
def supports(cells, driver):
    cache = {}

    def sources(net, depth=0):
        if net in cache:
            return cache[net]
        if depth > 400:
            fail(f"logic deeper than 400 cells at {net}")
        name = driver.get(net)
        if name is None:
            result = frozenset([f"port:{net}"]) if not re.match(r"^(1'|_)", net) else frozenset()
        else:
            kind, pins = cells[name]
            if is_register(kind) or not kind.startswith("sg13g2_"):
                result = frozenset([register_name(name)])
            else:
                found = set()
                for pin, input_net in pins.items():
                    if pin not in OUTPUTS:
                        found |= sources(input_net, depth + 1)
                result = frozenset(found)
        cache[net] = result
        return result

    result = {}
    sys.setrecursionlimit(10000)
    for name, (kind, pins) in cells.items():
        if is_register(kind):
            support = set()
            for pin, net in pins.items():
                if pin not in OUTPUTS and pin not in {"CLK"}:
                    support |= sources(net)
            result[register_name(name)] = support
    return result


def main():
    if len(sys.argv) != 5:
        print("usage: changed_logic.py LEVEL BASE_NETLIST PATCHED_NETLIST EXPECTED")
        sys.exit(2)
    level, base_path, patched_path, expected_path = sys.argv[1:]
    print(f"changed_logic: {level}: reading {base_path} and {patched_path}")
    base = supports(*read(base_path))
    patched = supports(*read(patched_path))
    print(f"changed_logic: {level}: {len(base)} registers before, {len(patched)} after")

    # Group bits of one register
    changes = {}
    for name in sorted(set(base) | set(patched)):
        stem = re.sub(r"\[\d+\]$", "", name)
        if name not in base:
            changes.setdefault(stem, set()).add("added")
        elif name not in patched:
            changes.setdefault(stem, set()).add("removed")
        elif {re.sub(r"\[\d+\]$", "", s) for s in base[name]} != {re.sub(r"\[\d+\]$", "", s) for s in patched[name]}:
            lost = sorted({re.sub(r"\[\d+\]$", "", s) for s in base[name]} - {re.sub(r"\[\d+\]$", "", s) for s in patched[name]})
            gained = sorted({re.sub(r"\[\d+\]$", "", s) for s in patched[name]} - {re.sub(r"\[\d+\]$", "", s) for s in base[name]})
            changes.setdefault(stem, set()).add(f"inputs lost {lost} gained {gained}")
    for stem, kinds in sorted(changes.items()):
        for kind in sorted(kinds):
            print(f"changed_logic: {level}: {stem}: {kind}")

    # Compare with the registers that the ECO implements
    expected = [line.split("#")[0].strip() for line in Path(expected_path).read_text().splitlines()]
    expected = {line for line in expected if line}
    found = set(changes)
    if found != expected:
        fail(f"{level}: changed registers {sorted(found)} differ from {expected_path}: {sorted(expected)}")
    print(f"changed_logic: {level}: PASS, the changed registers are the {len(expected)} of {expected_path}")


if __name__ == "__main__":
    main()
