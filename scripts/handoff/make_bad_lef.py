#!/usr/bin/env python3
"""Copy of an abstract LEF with one pin moved along its edge."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--shift-um", type=float, required=True)
    arguments = parser.parse_args()

    text = arguments.lef.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    block = re.search(rf"^  PIN {re.escape(arguments.pin)}\n.*?^  END {re.escape(arguments.pin)}\n", text, re.MULTILINE | re.DOTALL)
    if not size or not block:
        print(f"make_bad_lef: no SIZE or no pin {arguments.pin} in {arguments.lef}")
        return 1
    width = float(size.group(1))

    # Move every shape of the pin, along y on the west and east edges and along x elsewhere
    def move(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        if x0 == 0 or x1 == width:
            y0, y1 = y0 + arguments.shift_um, y1 + arguments.shift_um
        else:
            x0, x1 = x0 + arguments.shift_um, x1 + arguments.shift_um
        return f"RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;"

    moved, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", move, block.group(0))
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text[:block.start()] + moved + text[block.end():])
    print(f"make_bad_lef: moved {count} shapes of {arguments.pin} by {arguments.shift_um * 1000:.0f} nm in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
