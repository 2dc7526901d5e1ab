#!/usr/bin/env python3
"""Slack of the read-back session against the figures of the sign-off run."""

import argparse
import json
import pathlib
import re
import sys

LINE = re.compile(r"^read_back: worst setup slack ([-0-9.]+) ns, hold ([-0-9.]+) ns$", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=pathlib.Path)
    parser.add_argument("run", type=pathlib.Path)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ns")
    arguments = parser.parse_args()

    found = LINE.findall(arguments.log.read_text())
    if len(found) != 1:
        print(f"compare_slack: {arguments.log} has {len(found)} slack lines, not one")
        return 1
    figures = json.loads((arguments.run / "report.json").read_text()).get("figures", {})
    problems = 0
    for side, value in zip(("setup", "hold"), map(float, found[0])):
        key = f"{side}_slack_{arguments.mode}_{arguments.corner}_ns"
        if key not in figures:
            print(f"compare_slack: the run {arguments.run} has no figure {key}")
            return 1
        difference = value - figures[key]
        verdict = "ok" if abs(difference) <= arguments.tolerance else "differs"
        problems += verdict != "ok"
        print(f"compare_slack: {arguments.mode} {arguments.corner} {side}: hand-off {value:.6f} ns, "
              f"sign-off {figures[key]:.6f} ns, {difference * 1000:+.1f} ps, {verdict}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
