#!/usr/bin/env python3
"""Static IR drop of both levels and their sum, at the workload's power and scaled up."""

import argparse
import pathlib
import sys

# Read the logs and add the levels as make ir-sum does, leaving no bytecode beside that script
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "tests" / "power"))
import ir_sum  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--slice-run", type=pathlib.Path, required=True)
    parser.add_argument("--top-run", type=pathlib.Path, required=True)
    parser.add_argument("--slice-rails", required=True)
    parser.add_argument("--top-rails", required=True)
    parser.add_argument("--scale", type=float, required=True, help="factor on the workload's power")
    parser.add_argument("--limit-pct", type=float, required=True, help="the specification's limit at the scaled power")
    arguments = parser.parse_args()

    levels = {}
    problems = []
    for name, run, rails in (("aqm_top", arguments.top_run, arguments.top_rails), ("aqm_slice", arguments.slice_run, arguments.slice_rails)):
        found, missing = ir_sum.read_level(run, name, set(rails.split()))
        levels[name] = found
        problems += missing
    for rail, (top_rail, slice_rail) in ir_sum.RAILS.items():
        if top_rail not in levels["aqm_top"] or slice_rail not in levels["aqm_slice"]:
            problems.append(f"no {rail} drop for the sum (top {top_rail}, slice {slice_rail})")
    if problems:
        for problem in problems:
            print(f"ir_report: {problem}")
        print("ir_report: FAIL")
        return 1

    # Table of each level and of the sums
    scale = arguments.scale
    lines = [
        "Static IR drop of aqm_top and aqm_slice",
        "",
        f"Each level is taken from its sign-off run (aqm_top: {arguments.top_run}, aqm_slice: {arguments.slice_run}),",
        "at the power of the full-rate workload that the run simulated. A static solution is linear in the",
        f"load current, so every drop at {scale:g} times that power is the drop at the workload's power times {scale:g}.",
        "The slice sits on VDD as slices 0 and 1 and on VDD_SW as slices 2 and 3, so its VDD drop adds to both",
        "top rails. Percentages are of the supply of the run's corner.",
        "",
        f"{'level':10} {'rail':7} {'power mW':>9} {'supply V':>9} {'drop mV':>9} {'drop %':>8} "
        f"{'x' + format(scale, 'g') + ' mV':>10} {'x' + format(scale, 'g') + ' %':>9}",
    ]
    for name in ("aqm_top", "aqm_slice"):
        for rail, entry in sorted(levels[name].items()):
            power = "-" if entry["power_w"] is None else f"{entry['power_w'] * 1e3:.1f}"
            lines.append(f"{name:10} {rail:7} {power:>9} {entry['supply_v']:9.2f} {entry['drop_v'] * 1e3:9.3f} "
                         f"{entry['pct']:8.3f} {entry['drop_v'] * 1e3 * scale:10.3f} {entry['pct'] * scale:9.3f}")
    lines += ["", f"{'sum':10} {'rail':7} {'top + slice':>19} {'drop mV':>9} {'drop %':>8} "
                  f"{'x' + format(scale, 'g') + ' mV':>10} {'x' + format(scale, 'g') + ' %':>9} {'limit %':>8}"]
    for rail, (top_rail, slice_rail) in ir_sum.RAILS.items():
        top, part = levels["aqm_top"][top_rail], levels["aqm_slice"][slice_rail]
        drop = top["drop_v"] + part["drop_v"]
        pct = top["pct"] + part["pct"]
        lines.append(f"{'':10} {rail:7} {top_rail + ' + ' + slice_rail:>19} {drop * 1e3:9.3f} {pct:8.3f} "
                     f"{drop * 1e3 * scale:10.3f} {pct * scale:9.3f} {arguments.limit_pct:8.2f}")
    lines += ["", f"The specification's limit is {arguments.limit_pct:g}% per rail at {scale:g} times the workload's power.",
              "The logged drops carry three significant figures."]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(f"ir_report: {line}" for line in lines if line))
    print(f"ir_report: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
