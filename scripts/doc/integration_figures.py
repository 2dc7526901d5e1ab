#!/usr/bin/env python3
# Integration figures
# Generates the figures that the integration notes quote, from the build folders of one run.

import argparse
import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "func_sw_off", "shift")
TOP_RAILS = ("VDD", "VDD_SW", "VSS")
SLICE_RAILS = ("VDD", "VSS")
TAP_SUM_TOLERANCE_MA = 0.5
CURRENT_SCALE = 1.25
CHECKOUT = Path(__file__).resolve().parents[2]


class FigureError(Exception):
    pass


figures = []


def emit(key, value, source):
    figures.append((key, str(value), str(source)))


def progress(text):
    print(f"figures: {text}", file=sys.stderr, flush=True)


def need(path):
    if not path.is_file():
        raise FigureError(f"{path} is missing")
    if path.stat().st_size == 0:
        raise FigureError(f"{path} is empty")
    return path


def text(path):
    return need(path).read_text(errors="replace")


def number(value, where):
    try:
        return float(value)
    except (TypeError, ValueError):
        raise FigureError(f"{where}: '{value}' is not a number") from None


def search(pattern, body, where, flags=0):
    match = re.search(pattern, body, flags)
    if not match:
        raise FigureError(f"{where}: no line matches '{pattern}'")
    return match


def liberty_revision(path):
    head = need(Path(path)).open(errors="replace").read(4000)
    match = re.search(r'revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"', head)
    if not match:
        raise FigureError(f"{path}: no revision line in the header")
    return match.group(1)


def table(path, columns):
    rows = list(csv.DictReader(text(path).splitlines()))
    if not rows:
        raise FigureError(f"{path}: no rows")
    absent = [column for column in columns if column not in rows[0]]
    if absent:
        raise FigureError(f"{path}: no column {', '.join(absent)}")
    for number_of_row, row in enumerate(rows, start=2):
        if None in row or any(row[column] is None for column in columns):
            raise FigureError(f"{path} line {number_of_row}: the row has too many or too few fields")
    return rows


def tcl_list(body, name, where):
    match = search(r"set ::so::%s \[list (.*?)\]\n" % re.escape(name), body, where, re.S)
    return re.findall(r'"([^"]*)"', match.group(1))


# Sign-off report of one level

def signoff_report(run, level, short):
    path = run / "report.json"
    progress(f"reading {path}")
    try:
        report = json.loads(text(path))
    except json.JSONDecodeError as error:
        raise FigureError(f"{path}: not JSON ({error})") from None
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            raise FigureError(f"{path}: no '{key}' section")
    if report.get("name") != level:
        raise FigureError(f"{path}: the report is of {report.get('name')}, not {level}")
    values = report["figures"]

    def figure(key):
        if key not in values:
            raise FigureError(f"{path}: no figure '{key}'")
        return number(values[key], f"{path} {key}")

    emit(f"signoff_{short}_verdict", report["verdict"], path)
    passed = sum(1 for check in report["checks"].values() if check.get("status") == "pass")
    emit(f"signoff_{short}_checks_passed", passed, path)
    for check in ("drc", "lvs", "antenna", "ir"):
        if check not in report["checks"]:
            raise FigureError(f"{path}: no check '{check}'")
        emit(f"signoff_{short}_{check}", report["checks"][check].get("status"), path)

    # Slack of every mode and corner
    for mode in MODES:
        for corner, name in CORNERS.items():
            for check in ("setup", "hold"):
                slack = figure(f"{check}_slack_{mode}_{name}_ns")
                emit(f"{short}_{check}_{mode}_{corner}_ns", f"{slack:+.3f}", path)

    # Clock insertion delay and skew
    clocks = ("clk", "pclk") if short == "top" else ("clk",)
    for clock in clocks:
        for corner, name in CORNERS.items():
            emit(f"{short}_insertion_{clock}_{corner}_ns", f"{figure(f'clock_arrival_{clock}_func_{name}_ns'):.3f}", path)
    emit(f"{short}_clock_skew_slow_ns", f"{figure('clock_skew_ns'):.3f}", path)
    emit(f"{short}_port_skew_slow_ns", f"{figure('port_skew_ns'):.3f}", path)

    # Size, power and exceptions
    emit(f"{short}_die_width_um", f"{figure('die_width_um'):.2f}", path)
    emit(f"{short}_die_height_um", f"{figure('die_height_um'):.2f}", path)
    emit(f"{short}_power_mw", f"{figure('power_mw'):.2f}", path)
    emit(f"{short}_excepted_endpoints", int(figure("excepted_endpoints")), path)

    # Power of each slice as the block counts it
    if short == "top":
        notes = " ".join(report["checks"].get("power", {}).get("notes", []))
        match = search(r"each aqm_slice counts with the ([0-9.]+) mW", notes, f"{path} power notes")
        emit("top_power_slice_counted_mw", match.group(1), path)

    # Worst IR point of each rail
    items = {item["name"]: item["text"] for item in report["checks"].get("ir", {}).get("items", [])}
    rails = TOP_RAILS if short == "top" else SLICE_RAILS
    for rail in rails:
        line = items.get(f"drop/{rail}")
        if line is None:
            raise FigureError(f"{path}: no IR item drop/{rail}")
        match = search(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)", line, f"{path} drop/{rail}")
        percent, limit, millivolts, where, x, y = match.groups()
        emit(f"{short}_ir_{rail}_pct", f"{float(percent):.3f}", path)
        emit(f"{short}_ir_{rail}_mv", f"{float(millivolts):.2f}", path)
        emit(f"{short}_ir_{rail}_limit_pct", limit, path)
        emit(f"{short}_ir_{rail}_worst_at", where, path)
        emit(f"{short}_ir_{rail}_worst_x_um", f"{float(x):.1f}", path)
        emit(f"{short}_ir_{rail}_worst_y_um", f"{float(y):.1f}", path)


# Cell library of sign-off timing and power

def signoff_libraries(run, short):
    for corner, name in CORNERS.items():
        found = set()
        for mode in MODES:
            script = run / "timing" / mode / name / "sta.tcl"
            libraries = tcl_list(text(script), "libs", script)
            cells = [library for library in libraries if "sg13g2_stdcell_" in library]
            if len(cells) != 1:
                raise FigureError(f"{script}: {len(cells)} standard-cell libraries, not 1")
            found.add(cells[0])
        if len(found) != 1:
            raise FigureError(f"{run}/timing: the modes read different cell libraries at {name}: {sorted(found)}")
        library = found.pop()
        emit(f"liberty_signoff_{short}_{corner}", library, run / "timing" / "*" / name / "sta.tcl")
        emit(f"liberty_signoff_{short}_{corner}_revision", liberty_revision(library), library)
    script = run / "power" / "power.tcl"
    cells = [library for library in tcl_list(text(script), "libs", script) if "sg13g2_stdcell_" in library]
    if len(cells) != 1:
        raise FigureError(f"{script}: {len(cells)} standard-cell libraries, not 1")
    emit(f"liberty_power_{short}", cells[0], script)
    emit(f"liberty_power_{short}_revision", liberty_revision(cells[0]), cells[0])


def script_libraries():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise FigureError("FLOW_HOME is not set, so the cell library of the flow scripts cannot be resolved")
    scripts = {
        "eco_timing": "flow/common/eco_timing.tcl",
        "eco_post": "flow/aqm_top/post_eco.tcl",
        "slice_views": "flow/aqm_slice/write_views.tcl",
        "clock_tree_check": "tests/timing/clock_tree.tcl",
    }
    for name, relative in scripts.items():
        script = CHECKOUT / relative
        match = search(r"read_liberty (?:-corner \$corner )?\$::env\(FLOW_HOME\)(/\S*sg13g2_stdcell_)\$\w+\.lib", text(script), script)
        for corner in ("slow", "fast"):
            library = f"{flow_home}{match.group(1)}{CORNERS[corner]}.lib"
            emit(f"liberty_{name}_{corner}", library, script)
            emit(f"liberty_{name}_{corner}_revision", liberty_revision(library), library)


# IR logs, the solver's power and the taps

def ir_log(path, rail):
    body = text(path)
    fields = {}
    for key in ("Net", "Total power", "Supply voltage", "Worstcase IR drop", "Percentage drop"):
        match = search(r"^%s\s*:\s*(\S+)" % re.escape(key), body, path, re.M)
        fields[key] = match.group(1)
    if fields["Net"] != rail:
        raise FigureError(f"{path}: the log is of net {fields['Net']}, not {rail}")
    search(r"^Number of resistors\s*:\s*\d+", body, path, re.M)
    for key in ("Supply voltage", "Worstcase IR drop", "Percentage drop"):
        number(fields[key], f"{path} {key}")
    return number(fields["Total power"], f"{path} Total power")


def solver_power(path):
    body = text(path)
    volts = number(tcl_list_single(body, "volts", path), f"{path} volts")
    values = tcl_list(body, "watts", path)
    if len(values) < 2 or len(values) % 2:
        raise FigureError(f"{path}: the instance power list is empty or uneven")
    watts = sum(number(value, f"{path} watts") for value in values[1::2])
    sources = []
    for layer, box in re.findall(r'\[list "(\w+)" \[list ((?:"-?\d+" ?){4})\]\]', body):
        sources.append((layer, tuple(int(value) / 1000 for value in re.findall(r'"(-?\d+)"', box))))
    if not sources:
        raise FigureError(f"{path}: no supply sources")
    return volts, watts, sources


def tcl_list_single(body, name, where):
    return search(r'set ::so::%s "([^"]*)"' % re.escape(name), body, where).group(1)


def lef_supply_pins(path):
    taps = defaultdict(list)
    pin = None
    layer = None
    for line in text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin in TOP_RAILS and words[0] == "RECT":
            taps[pin].append((layer, tuple(number(value, f"{path} {pin}") for value in words[1:5])))
    return taps


def tap_current(path, rectangles):
    epsilon = 1e-3

    def inside(layer, x, y, box):
        return layer == "TopMetal2" and box[0] - epsilon <= x <= box[2] + epsilon and box[1] - epsilon <= y <= box[3] + epsilon

    currents = [0.0] * len(rectangles)
    crossings = [0] * len(rectangles)
    rows = 0
    with need(path).open(newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]:
            raise FigureError(f"{path}: unexpected header {header}")
        for line_number, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise FigureError(f"{path} line {line_number}: {len(row)} fields, not 7")
            rows += 1
            if row[0] != "TopMetal2" and row[3] != "TopMetal2":
                continue
            try:
                x0, y0, x1, y1, current = (float(row[index]) for index in (1, 2, 4, 5, 6))
            except ValueError:
                raise FigureError(f"{path} line {line_number}: unparsed segment {row}") from None
            for index, box in enumerate(rectangles):
                if inside(row[0], x0, y0, box) != inside(row[3], x1, y1, box):
                    currents[index] += abs(current)
                    crossings[index] += 1
    if rows == 0:
        raise FigureError(f"{path}: no segments")
    for index, count in enumerate(crossings):
        if count == 0:
            raise FigureError(f"{path}: no segment leaves the tap at {rectangles[index]}")
    return currents


def supplies(block, top_run):
    lef = block / "handoff/aqm_top/aqm_top.lef"
    progress(f"reading the taps of {lef}")
    taps = lef_supply_pins(lef)
    for rail in TOP_RAILS:
        log = top_run / "ir" / f"{rail}.log"
        script = top_run / "ir" / f"{rail}.tcl"
        solution = top_run / "ir" / f"{rail}.current.csv"
        progress(f"reading {log}, {script} and {solution}")
        logged = ir_log(log, rail)
        volts, watts, sources = solver_power(script)

        # The log gives three digits, so the solver's own list sets the current
        exponent = int(f"{logged:e}".split("e")[1])
        if abs(watts - logged) > 0.5 * 10 ** (exponent - 2) + 1e-12:
            raise FigureError(f"{script}: the instance power adds up to {watts:.5g} W, the log gives {logged} W")
        current = watts / volts * 1000
        emit(f"supply_{rail}_power_log_mw", f"{logged * 1000:.1f}", log)
        emit(f"supply_{rail}_power_mw", f"{watts * 1000:.1f}", script)
        emit(f"supply_{rail}_volts", f"{volts:.2f}", script)
        emit(f"supply_{rail}_current_ma", f"{current:.1f}", script)
        emit(f"supply_{rail}_current_x1.25_ma", f"{current * CURRENT_SCALE:.1f}", script)

        # Tap rectangles of the abstract, as the solver fed them
        rectangles = [box for layer, box in taps.get(rail, []) if layer == "TopMetal2"]
        if not rectangles:
            raise FigureError(f"{lef}: no TopMetal2 shape of {rail}")
        if sorted(rectangles) != sorted(box for layer, box in sources if layer == "TopMetal2"):
            raise FigureError(f"{script}: the solver's sources of {rail} are not the taps of {lef}")
        rectangles.sort(key=lambda box: (box[1], box[0]))
        emit(f"supply_{rail}_taps", len(rectangles), lef)

        currents = tap_current(solution, rectangles)
        total = sum(currents) * 1000
        emit(f"supply_{rail}_tap_sum_ma", f"{total:.2f}", solution)
        if abs(total - current) > TAP_SUM_TOLERANCE_MA:
            raise FigureError(f"{solution}: the taps of {rail} carry {total:.2f} mA, the net draws {current:.2f} mA")
        for box, amperes in zip(rectangles, currents):
            name = f"tap_{rail}_{(box[0] + box[2]) / 2:.2f}_{(box[1] + box[3]) / 2:.2f}"
            emit(f"{name}_size_um", f"{box[2] - box[0]:g}x{box[3] - box[1]:g}", lef)
            emit(f"{name}_ma", f"{amperes * 1000:.1f}", solution)
            emit(f"{name}_x1.25_ma", f"{amperes * 1000 * CURRENT_SCALE:.1f}", solution)


def slice_ir(slice_run):
    for rail in SLICE_RAILS:
        log = slice_run / "ir" / f"{rail}.log"
        progress(f"reading {log}")
        emit(f"slice_supply_{rail}_power_log_mw", f"{ir_log(log, rail) * 1000:.1f}", log)


# IR sum of both levels, as handed off

def ir_sum(block):
    path = block / "handoff/ir_drop.txt"
    progress(f"reading {path}")
    body = text(path)
    for level, short, rails in (("aqm_top", "top", TOP_RAILS), ("aqm_slice", "slice", SLICE_RAILS)):
        for rail in rails:
            match = search(r"^%s\s+%s\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$" % (level, rail), body, path, re.M)
            emit(f"handoff_ir_{short}_{rail}_pct", match.group(4), path)
    for rail in TOP_RAILS:
        match = search(r"^\s+%s\s+\S+ \+ \S+\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$" % rail, body, path, re.M)
        millivolts, percent, scaled_mv, scaled, limit = match.groups()
        emit(f"irsum_{rail}_mv", millivolts, path)
        emit(f"irsum_{rail}_pct", percent, path)
        emit(f"irsum_{rail}_x1.25_pct", scaled, path)
        emit(f"irsum_{rail}_limit_pct", limit, path)

    # Compare with the own IR check where its log was kept
    log = block / "own_ir-sum.log"
    if log.is_file():
        body = text(log)
        search(r"^ir_sum: PASS", body, log, re.M)
        for rail in TOP_RAILS:
            match = search(r"^ir_sum: %s\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)" % rail, body, log, re.M)
            handed = [value for key, value, source in figures if key == f"irsum_{rail}_pct"][0]
            if match.group(3) != handed:
                raise FigureError(f"{log}: the sum of {rail} is {match.group(3)}%, ir_drop.txt gives {handed}%")
        emit("irsum_check", "PASS", log)
    else:
        progress(f"{log} is not there, so the sum is taken from the hand-off alone")


# Clock tree check

def clock_tree(block):
    path = block / "own_checks/clock_tree/clock_tree.csv"
    progress(f"reading {path}")
    rows = table(path, ("level", "corner", "clock", "sinks", "count", "min_ns", "max_ns", "skew_ns"))
    found = {(row["level"], row["corner"], row["clock"], row["sinks"]): row for row in rows}
    wanted = [("aqm_top", corner, "clk", "registers") for corner in ("slow", "fast")]
    wanted += [("aqm_top", corner, "pclk", "registers") for corner in ("slow", "fast")]
    wanted += [("aqm_top", corner, "clk", "slice_pins") for corner in ("slow", "fast")]
    wanted += [("aqm_slice", corner, "clk", "registers") for corner in ("slow", "fast")]
    for key in wanted:
        row = found.get(key)
        if row is None:
            raise FigureError(f"{path}: no row for {' '.join(key)}")
        level, corner, clock, sinks = key
        short = "top" if level == "aqm_top" else "slice"
        for column in ("count", "min_ns", "max_ns", "skew_ns"):
            number(row[column], f"{path} {' '.join(key)} {column}")
            emit(f"tree_{short}_{clock}_{sinks}_{corner}_{column}", row[column], path)

    path = block / "own_checks/clock_tree/clock_leaf_nets.csv"
    progress(f"reading {path}")
    rows = [row for row in table(path, ("level", "net", "sinks", "driver_to_load_um")) if row["level"] == "aqm_top"]
    leaves = [row for row in rows if row["sinks"] not in ("", "-")]
    trunks = [row for row in rows if row["sinks"] in ("", "-")]
    if not leaves or not trunks:
        raise FigureError(f"{path}: no leaf or no trunk net of aqm_top")
    longest = max(leaves, key=lambda row: number(row["driver_to_load_um"], path))
    emit("tree_top_longest_leaf_um", longest["driver_to_load_um"], path)
    emit("tree_top_longest_leaf_net", longest["net"], path)
    longest = max(trunks, key=lambda row: number(row["driver_to_load_um"], path))
    emit("tree_top_longest_trunk_um", longest["driver_to_load_um"], path)


# Flat timing across the hierarchy

def flat_timing(block):
    folder = block / "own_checks/flat_timing"
    path = folder / "flat_timing.csv"
    progress(f"reading {path}")
    rows = {}
    columns = ("mode", "corner", "cells", "setup_wns_ns", "hold_wns_ns", "reset_recovery_ns", "reset_removal_ns")
    for row in table(path, columns):
        key = (row["mode"], row["corner"], row["cells"])
        if key in rows and rows[key] != row:
            raise FigureError(f"{path}: two different rows for {' '.join(key)}")
        rows[key] = row
    for cells in ("platform", "kit"):
        for corner in ("slow", "fast"):
            log = folder / f"func_{corner}_{cells}.log"
            match = search(r"^flat: cells from ([0-9.]+) at (\S+)$", text(log), log, re.M)
            revision, library = match.groups()
            if liberty_revision(library) != revision:
                raise FigureError(f"{log}: names revision {revision}, the header of {library} says otherwise")
            emit(f"liberty_flat_{cells}_{corner}", library, log)
            emit(f"liberty_flat_{cells}_{corner}_revision", revision, library)
            for mode in MODES:
                row = rows.get((mode, corner, cells))
                if row is None:
                    raise FigureError(f"{path}: no row for {mode} {corner} {cells}")
                for column in ("setup_wns_ns", "hold_wns_ns", "reset_recovery_ns", "reset_removal_ns"):
                    value = row.get(column)
                    # Shift has no removal path, because the synchronizers are bypassed
                    if column == "reset_removal_ns" and mode == "shift":
                        if value:
                            raise FigureError(f"{path}: {mode} {corner} {cells} has a removal figure")
                        emit(f"flat_{mode}_{corner}_{cells}_{column}", "none", path)
                        continue
                    number(value, f"{path} {mode} {corner} {cells} {column}")
                    emit(f"flat_{mode}_{corner}_{cells}_{column}", value, path)


# Scan chains

def scan_chains(block):
    candidates = [block / "own_checks/scan/top/scan.log", block / "own_scan-top.log"]
    found = [path for path in candidates if path.is_file()]
    if not found:
        raise FigureError(f"neither {candidates[0]} nor {candidates[1]} is there")
    path = found[0]
    progress(f"reading {path}")
    body = text(path)
    search(r"^SCAN PASS$", body, path, re.M)
    chains = {int(chain): int(flops) for chain, flops in re.findall(r"^scan: chain (\d+) has (\d+) flops$", body, re.M)}
    if sorted(chains) != list(range(11)):
        raise FigureError(f"{path}: chains {sorted(chains)}, not 0 to 10")
    for chain, flops in sorted(chains.items()):
        emit(f"scan_chain_{chain}_flops", flops, path)


# Hand-off files, abstract and spare maps

def handoff(block):
    folder = block / "handoff"
    path = folder / "MANIFEST.csv"
    progress(f"reading {path}")
    rows = table(path, ("file", "commit", "run_verdict"))
    for row in rows:
        if not (folder / row["file"]).is_file():
            raise FigureError(f"{path}: {row['file']} is listed but missing")
        if row["run_verdict"] not in ("PASS", "-"):
            raise FigureError(f"{path}: {row['file']} comes from a run that reads {row['run_verdict']}")
    on_disk = {str(file.relative_to(folder)) for file in folder.rglob("*") if file.is_file()} - {"MANIFEST.csv"}
    unlisted = on_disk - {row["file"] for row in rows}
    if unlisted:
        raise FigureError(f"{path}: {sorted(unlisted)} are in the hand-off but not listed")
    commits = {row["commit"] for row in rows}
    if len(commits) != 1:
        raise FigureError(f"{path}: files of several commits {sorted(commits)}")
    emit("handoff_files", len(rows), path)
    emit("handoff_commit", commits.pop(), path)

    for level, short in (("aqm_top", "top"), ("aqm_slice", "slice")):
        path = folder / level / f"spare_map_{level}.csv"
        rows = table(path, ("name", "cell", "x_um", "y_um"))
        clusters = set()
        for row in rows:
            match = re.match(r"spare_(\d+)_", row["name"])
            if not match:
                raise FigureError(f"{path}: row {row['name']} is not named spare_NN_*")
            clusters.add(match.group(1))
        spares = [row for row in rows if row["cell"] != "sg13g2_tielo"]
        emit(f"spares_{short}_cells", len(spares), path)
        emit(f"spares_{short}_ties", len(rows) - len(spares), path)
        emit(f"spares_{short}_flops", sum(1 for row in spares if "dfrbp" in row["cell"]), path)
        emit(f"spares_{short}_clusters", len(clusters), path)

    # Slice view inputs with a slew table
    path = folder / "aqm_slice" / f"aqm_slice_{CORNERS['slow']}.lib"
    body = text(path)
    index = search(r"variable_1 : constrained_pin_transition;\s*index_1\(\"([^\"]*)\"\)", body, path).group(1)
    emit("slice_view_slew_index_ns", index.replace(" ", ""), path)
    limits = Counter(re.findall(r"max_transition : ([0-9.]+);", body))
    if len(limits) != 1:
        raise FigureError(f"{path}: input slew limits {dict(limits)}, not one value")
    limit, count = limits.popitem()
    emit("slice_view_slew_limit_ns", limit, path)
    emit("slice_view_inputs_with_limit", count, path)


def lef_pins(path):
    pins = {}
    pin = None
    layer = None
    size = None
    for line in text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (number(words[1], path), number(words[3], path))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin].append((layer, tuple(number(value, f"{path} {pin}") for value in words[1:5])))
    if size is None or not pins:
        raise FigureError(f"{path}: no SIZE or no PIN")
    return size, pins


def interface(name):
    base = re.sub(r"\[\d+\]$", "", name)
    match = re.match(r"(desc|verdict|report)(\d)_", base)
    if match:
        return f"desc{match.group(2)}" if match.group(1) == "desc" else f"stream{match.group(2)}"
    if base in ("psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"):
        return "apb"
    if base in ("scan_en", "scan_mode", "scan_in", "scan_out"):
        return "scan"
    if base in ("clk", "pclk", "rst_n", "presetn"):
        return base
    return None


def pins(block):
    path = block / "handoff/aqm_top/aqm_top.lef"
    progress(f"reading the pins of {path}")
    (width, height), shapes = lef_pins(path)
    emit("outline_width_um", f"{width:.2f}", path)
    emit("outline_height_um", f"{height:.2f}", path)
    groups = defaultdict(list)
    sizes = Counter()
    for name, rectangles in shapes.items():
        if name in TOP_RAILS:
            continue
        group = interface(name)
        if group is None:
            raise FigureError(f"{path}: pin {name} belongs to no interface")
        if len(rectangles) != 1:
            raise FigureError(f"{path}: pin {name} has {len(rectangles)} shapes")
        layer, box = rectangles[0]
        if box[0] <= 0:
            edge, along = "west", (box[1] + box[3]) / 2
        elif box[2] >= width:
            edge, along = "east", (box[1] + box[3]) / 2
        elif box[3] >= height:
            edge, along = "north", (box[0] + box[2]) / 2
        elif box[1] <= 0:
            edge, along = "south", (box[0] + box[2]) / 2
        else:
            raise FigureError(f"{path}: pin {name} is not on the outline")
        sizes[f"{box[2] - box[0]:.2f}x{box[3] - box[1]:.2f}"] += 1
        groups[group].append((name, edge, layer, along))
    emit("pins_signal", sum(len(members) for members in groups.values()), path)
    emit("pins_shape_sizes_um", ",".join(f"{size}:{count}" for size, count in sorted(sizes.items())), path)
    for group, members in sorted(groups.items()):
        edges = {edge for name, edge, layer, along in members}
        if len(edges) != 1:
            raise FigureError(f"{path}: interface {group} spans edges {sorted(edges)}")
        layers = Counter(layer for name, edge, layer, along in members)
        positions = [along for name, edge, layer, along in members]
        emit(f"pins_{group}_count", len(members), path)
        emit(f"pins_{group}_edge", edges.pop(), path)
        emit(f"pins_{group}_layers", ",".join(f"{layer}:{count}" for layer, count in sorted(layers.items())), path)
        emit(f"pins_{group}_from_um", f"{min(positions):.2f}", path)
        emit(f"pins_{group}_to_um", f"{max(positions):.2f}", path)
    positions = {name: along for members in groups.values() for name, edge, layer, along in members}
    for name in ("scan_en", "scan_mode"):
        emit(f"pins_{name}_x_um", f"{positions[name]:.2f}", path)
    for chain in range(11):
        for direction in ("in", "out"):
            name = f"scan_{direction}[{chain}]"
            if name not in positions:
                raise FigureError(f"{path}: no pin {name}")
            emit(f"scan_chain_{chain}_{direction}_x_um", f"{positions[name]:.2f}", path)

    # Slice abstract, for the placement below
    path = block / "handoff/aqm_slice/aqm_slice.lef"
    (slice_width, slice_height), shapes = lef_pins(path)
    emit("slice_width_um", f"{slice_width:.2f}", path)
    emit("slice_height_um", f"{slice_height:.2f}", path)
    emit("slice_pins", len(shapes) - sum(1 for name in shapes if name in SLICE_RAILS), path)
    return slice_width, slice_height


# Placement of the slices, rows and straps from the signed-off layout

def layout(top_run, slice_size):
    path = top_run / "layout/final.def"
    progress(f"reading {path}")
    body = text(path)
    scale = number(search(r"^UNITS DISTANCE MICRONS (\d+) ;", body, path, re.M).group(1), path)
    orientations = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
    boxes = {}
    for index in range(4):
        match = search(r"^\s*- u_slice%d aqm_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;" % index, body, path, re.M)
        x, y = int(match.group(1)) / scale, int(match.group(2)) / scale
        boxes[index] = (x, y, x + slice_size[0], y + slice_size[1])
        emit(f"slice{index}_orientation", orientations.get(match.group(3), match.group(3)), path)
        emit(f"slice{index}_lower_left_um", f"{x:.2f},{y:.2f}", path)
        emit(f"slice{index}_upper_right_um", f"{x + slice_size[0]:.2f},{y + slice_size[1]:.2f}", path)
    emit("west_channel_um", f"{boxes[0][0]:.2f}", path)
    emit("column_x_um", f"{boxes[0][2]:.2f}-{boxes[2][0]:.2f}", path)
    emit("east_strip_x_um", f"{boxes[2][2]:.2f}", path)
    emit("spine_y_um", f"{boxes[1][3]:.2f}-{boxes[0][1]:.2f}", path)

    rows = sorted({int(y) / scale for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", body, re.M)})
    if len(rows) < 2:
        raise FigureError(f"{path}: no standard-cell rows")
    emit("rows_y_from_um", f"{rows[0]:.2f}", path)
    emit("rows_y_to_um", f"{rows[-1] + (rows[1] - rows[0]):.2f}", path)

    # Supply straps on the two top layers
    section = search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", body, path, re.M | re.S).group(1)
    stripes = []
    net = None
    for line in section.splitlines():
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1)
        match = re.search(r"(?:ROUTED|NEW) (TopMetal[12]) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
        if match and int(match.group(2)) > 0:
            layer, wire, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            stripes.append((net, layer, int(wire) / scale, int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale))
    if not stripes:
        raise FigureError(f"{path}: no TopMetal1 or TopMetal2 stripes")

    for rail in TOP_RAILS:
        straps = sorted({(y0, wire, min(x0, x1), max(x0, x1)) for name, layer, wire, x0, y0, x1, y1 in stripes
                         if name == rail and layer == "TopMetal2" and y0 == y1})
        if not straps:
            raise FigureError(f"{path}: no TopMetal2 strap of {rail}")
        centres = sorted({strap[0] for strap in straps})
        pitch = Counter(round(b - a, 2) for a, b in zip(centres, centres[1:])).most_common(1)[0][0]
        slots = [round((centre - centres[0]) / pitch) for centre in centres]
        emit(f"strap_tm2_{rail}_count", len(centres), path)
        emit(f"strap_tm2_{rail}_first_um", f"{centres[0]:.2f}", path)
        emit(f"strap_tm2_{rail}_pitch_um", f"{pitch:g}", path)
        emit(f"strap_tm2_{rail}_slots", ",".join(str(slot) for slot in slots), path)
        emit(f"strap_tm2_{rail}_width_um", ",".join(sorted({f"{strap[1]:g}" for strap in straps})), path)
        emit(f"strap_tm2_{rail}_x_um", f"{min(strap[2] for strap in straps):.2f}-{max(strap[3] for strap in straps):.2f}", path)

    # TopMetal1 straps by channel, longer than 100 um
    def region(x):
        if x < boxes[0][0]:
            return "west"
        if boxes[0][2] < x < boxes[2][0]:
            return "column"
        if x > boxes[2][2]:
            return "east"
        return "spine_west" if x < boxes[0][2] else "spine_east"

    groups = defaultdict(list)
    column = defaultdict(list)
    for name, layer, wire, x0, y0, x1, y1 in stripes:
        if layer == "TopMetal1" and x0 == x1 and abs(y1 - y0) > 100:
            if region(x0) == "column":
                column[(x0, name, wire)].append((min(y0, y1), max(y0, y1)))
            else:
                groups[(region(x0), name, wire)].append((x0, min(y0, y1), max(y0, y1)))

    # The column holds pairs and trunks side by side, so each strap is listed west to east
    for index, ((x, name, wire), spans) in enumerate(sorted(column.items()), start=1):
        key = f"strap_tm1_column_{index}"
        emit(f"{key}_net", name, path)
        emit(f"{key}_width_um", f"{wire:g}", path)
        emit(f"{key}_x_um", f"{x - wire / 2:.2f}-{x + wire / 2:.2f}", path)
        emit(f"{key}_y_um", f"{min(low for low, high in spans):.2f}-{max(high for low, high in spans):.2f}", path)
    for (place, name, wire), members in sorted(groups.items()):
        key = f"strap_tm1_{place}_{name}_w{wire:g}"
        xs = sorted({x for x, low, high in members})
        emit(f"{key}_count", len(xs), path)
        emit(f"{key}_x_um", f"{xs[0] - wire / 2:.2f}-{xs[-1] + wire / 2:.2f}", path)
        emit(f"{key}_y_um", f"{min(low for x, low, high in members):.2f}-{max(high for x, low, high in members):.2f}", path)
        if len(xs) > 2:
            emit(f"{key}_pitch_um", f"{Counter(round(b - a, 2) for a, b in zip(xs, xs[1:])).most_common(1)[0][0]:g}", path)


# Placement logs: spares, slice resets and the clock trunk

def placement(block, slice_build):
    path = block / "aqm_top/logs/ihp-sg13g2/aqm_top/base/3_3_place_gp.log"
    progress(f"reading {path}")
    body = text(path)
    match = search(r"FLW-0802\] Spare cells: (\d+) logic cells, (\d+) flops and (\d+) tie cells in (\d+) clusters", body, path)
    emit("spares_top_clusters_placed", match.group(4), path)
    emit("spares_top_radius_um", search(r"FLW-0803\] Spare coverage radius over \d+ logic cells: ([0-9.]+) um", body, path).group(1), path)
    for index in range(4):
        match = search(r"FLW-0814\] u_slice%d reset: \S+ \((\S+)\) drives the slice pin alone" % index, body, path)
        emit(f"reset_slice{index}_driver", match.group(1), path)
        match = search(r"FLW-0819\] u_slice%d reset: \S+ and its flops placed at \(([0-9.]+), ([0-9.]+)\) um" % index, body, path)
        emit(f"reset_slice{index}_at_um", f"{match.group(1)},{match.group(2)}", path)
        match = search(r"FLW-0844\] u_slice%d reset: synchronizer relinked after \S+, ([0-9.]+) um away" % index, body, path)
        emit(f"reset_slice{index}_chain_neighbour_um", match.group(1), path)

    path = block / "aqm_top/logs/ihp-sg13g2/aqm_top/base/4_1_cts.log"
    body = text(path)
    match = search(r"FLW-0823\] Clock taps: (\d+), channel leaves: (\d+)", body, path)
    emit("tree_top_taps", match.group(1), path)
    emit("tree_top_channel_leaves", match.group(2), path)

    path = slice_build / "aqm_slice/logs/ihp-sg13g2/aqm_slice/base/3_3_place_gp.log"
    progress(f"reading {path}")
    body = text(path)
    match = search(r"FLW-0802\] Spare cells: (\d+) logic cells, (\d+) flops and (\d+) tie cells in (\d+) clusters", body, path)
    emit("spares_slice_clusters_placed", match.group(4), path)
    emit("spares_slice_radius_um", search(r"FLW-0803\] Spare coverage radius over \d+ logic cells: ([0-9.]+) um", body, path).group(1), path)


# Hand-off checks of the models and abstracts

def handoff_checks(block):
    path = block / "own_handoff-check-lib.log"
    progress(f"reading {path}")
    model = None
    arcs = defaultdict(int)
    worst = defaultdict(float)
    verdicts = {}
    for line in text(path).splitlines():
        match = re.match(r"check_lib: model \S*/(aqm_\w+?)_(slow|typ|fast)_\S+\.lib$", line)
        if match:
            model = (match.group(1), match.group(2))
            continue
        if model is None:
            continue
        match = re.match(r"check_lib: \w+: (\d+) arcs compared$", line)
        if match:
            arcs[model] += int(match.group(1))
        match = re.match(r"check_lib: \w+\s+\w+\s+(?:rise|fall)\s+\S+\s+([-+][0-9.]+)ps\s+\S+$", line)
        if match:
            worst[model] = max(worst[model], abs(float(match.group(1))))
        if line in ("check_lib: PASS", "check_lib: FAIL"):
            verdicts[model] = line.split()[-1]
    folders = set(re.findall(r"HANDOFF_LIBS=(\S+)", text(path)))
    if len(folders) != 1:
        raise FigureError(f"{path}: cell library folders {sorted(folders)}, not one")
    folder = folders.pop()
    for corner, name in CORNERS.items():
        library = f"{folder}/sg13g2_stdcell_{name}.lib"
        emit(f"liberty_handoff_{corner}_revision", liberty_revision(library), library)
    for level, short in (("aqm_top", "top"), ("aqm_slice", "slice")):
        for corner in CORNERS:
            if verdicts.get((level, corner)) != "PASS" or not arcs[(level, corner)]:
                raise FigureError(f"{path}: no passing comparison of {level} at {corner}")
            emit(f"checklib_{short}_{corner}_arcs", arcs[(level, corner)], path)
            emit(f"checklib_{short}_{corner}_worst_ps", f"{worst[(level, corner)]:.1f}", path)

    path = block / "own_handoff-check-lef.log"
    progress(f"reading {path}")
    body = text(path)
    for level, short in (("aqm_slice", "slice"), ("aqm_top", "top")):
        match = search(r"check_lef: \S+/%s\.lef, macro %s\n(?:check_lef: .*\n)*?check_lef: (\d+) of (\d+) layout pin shapes matched, (\d+) of (\d+) pins labelled\ncheck_lef: PASS" % (level, level), body, path)
        if match.group(1) != match.group(2) or match.group(3) != match.group(4):
            raise FigureError(f"{path}: {level} matched {match.group(1)} of {match.group(2)} shapes")
        emit(f"checklef_{short}_shapes", match.group(1), path)


def main():
    parser = argparse.ArgumentParser(description="Print the figures of the integration notes as 'key value source'.")
    parser.add_argument("build", nargs="?", type=Path, help="build folder of the run, for both levels")
    parser.add_argument("--block", type=Path, help="build folder with the block's sign-off, own checks and hand-off")
    parser.add_argument("--slice", type=Path, help="build folder with the slice's sign-off and flow")
    arguments = parser.parse_args()
    block = arguments.block or arguments.build
    slice_build = arguments.slice or arguments.build
    if block is None or slice_build is None:
        parser.error("give a build folder, or --block and --slice")
    top_run = block / "signoff/aqm_top"
    slice_run = slice_build / "signoff/aqm_slice"

    steps = [
        ("block sign-off", lambda: signoff_report(top_run, "aqm_top", "top")),
        ("slice sign-off", lambda: signoff_report(slice_run, "aqm_slice", "slice")),
        ("cell libraries", lambda: (signoff_libraries(top_run, "top"), signoff_libraries(slice_run, "slice"), script_libraries())),
        ("supplies and taps", lambda: supplies(block, top_run)),
        ("slice IR", lambda: slice_ir(slice_run)),
        ("IR sum", lambda: ir_sum(block)),
        ("clock tree", lambda: clock_tree(block)),
        ("flat timing", lambda: flat_timing(block)),
        ("scan", lambda: scan_chains(block)),
        ("hand-off", lambda: handoff(block)),
        ("layout", lambda: layout(top_run, pins(block))),
        ("placement", lambda: placement(block, slice_build)),
        ("hand-off checks", lambda: handoff_checks(block)),
    ]
    failures = []
    for name, step in steps:
        try:
            step()
        except FigureError as error:
            failures.append(f"{name}: {error}")
            progress(f"FAIL {name}: {error}")
        except (KeyError, IndexError, ValueError, OSError) as error:
            failures.append(f"{name}: {error!r}")
            progress(f"FAIL {name}: unparsed input, {error!r}")
    if failures:
        progress(f"{len(failures)} of {len(steps)} groups failed, no figures printed")
        return 1

    keys = Counter(key for key, value, source in figures)
    repeated = [key for key, count in keys.items() if count > 1]
    if repeated:
        progress(f"FAIL keys printed twice: {repeated}")
        return 1
    for key, value, source in figures:
        print(f"{key} {value} {source}")
    progress(f"{len(figures)} figures from {len(steps)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
