#!/usr/bin/env python3
"""Constraints as sign-off resolved them, with capacitance in the libraries' unit."""

import argparse
import pathlib
import re
import sys

# Commands that write_sdc gives for these designs, and which of them carry a capacitance
KNOWN = {
    "create_clock", "current_design", "set_case_analysis", "set_clock_uncertainty", "set_driving_cell",
    "set_false_path", "set_input_delay", "set_load", "set_max_delay", "set_max_fanout", "set_output_delay",
    "set_propagated_clock", "set_timing_derate", "set_max_transition", "set_clock_groups",
    "set_multicycle_path", "set_disable_timing",
}
LOAD = re.compile(r"^set_load -pin_load ([0-9.eE+-]+) (\[get_ports \{[^}]*\}\])$")
SCALE = {"fF": 1e-15, "pF": 1e-12}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("effective", type=pathlib.Path, help="effective.sdc of a sign-off run")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--from-unit", choices=SCALE, required=True, help="capacitance unit of the sign-off session")
    parser.add_argument("--to-unit", choices=SCALE, required=True, help="capacitance unit of the libraries")
    arguments = parser.parse_args()

    factor = SCALE[arguments.from_unit] / SCALE[arguments.to_unit]
    lines = [f"# Capacitance in {arguments.to_unit}, the unit of the libraries; sign-off wrote it in {arguments.from_unit}"]
    loads = 0
    statement = ""
    for number, line in enumerate(arguments.effective.read_text().splitlines(), 1):
        lines_in = statement + line
        if line.endswith("\\"):
            statement = lines_in + "\n"
            continue
        statement = ""
        text = lines_in.strip()
        if not text or text.startswith("#"):
            lines.append(lines_in)
            continue
        command = text.split()[0]
        if command not in KNOWN:
            print(f"resolved_sdc: {arguments.effective}:{number}: unknown command {command}")
            return 1
        if command == "set_load":
            match = LOAD.match(text)
            if not match:
                print(f"resolved_sdc: {arguments.effective}:{number}: unparsed load: {text}")
                return 1
            lines_in = f"set_load -pin_load {float(match.group(1)) * factor:.6f} {match.group(2)}"
            loads += 1
        lines.append(lines_in)
    if statement:
        print(f"resolved_sdc: {arguments.effective} ends inside a continued line")
        return 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"resolved_sdc: {arguments.out}: {loads} loads from {arguments.from_unit} to {arguments.to_unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
