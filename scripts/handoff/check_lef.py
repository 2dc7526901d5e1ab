#!/usr/bin/env python3
"""Abstract LEF against the pins of the layout."""

import argparse
import collections
import pathlib
import re
import sys

# Statements with a body that ends in END, and the simple ones that end in a semicolon
BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "UNITS"}
SIMPLE = {
    "library": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR"},
    "UNITS": {"DATABASE"},
    "MACRO": {"FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE"},
    "PIN": {"DIRECTION", "USE", "SHAPE"},
    "PORT": {"LAYER", "RECT", "CLASS"},
    "OBS": {"LAYER", "RECT"},
}


class Unreadable(Exception):
    pass


def tokens(path):
    """Words of the file with their line numbers, comments removed."""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            yield number, word


def read_lef(path):
    """Read a macro abstract, or stop at the first statement that is not understood."""
    macros = {}
    units = None
    stream = list(tokens(path))
    at = 0

    def statement():
        nonlocal at
        words = []
        while at < len(stream) and stream[at][1] != ";":
            words.append(stream[at][1])
            at += 1
        if at == len(stream):
            raise Unreadable(f"{path}: statement {' '.join(words[:4])} has no semicolon")
        at += 1
        return words

    def body(kind, name):
        """Read the statements of one block up to its END."""
        nonlocal at, units
        entries = []
        while at < len(stream):
            line, word = stream[at]
            if word == "END":
                at += 1
                if kind in ("MACRO", "PIN", "UNITS"):
                    closing = stream[at][1] if at < len(stream) else ""
                    if closing != (name or kind):
                        raise Unreadable(f"{path}:{line}: END {closing} closes {kind} {name}")
                    at += 1
                return entries
            if word in BLOCKS and word not in SIMPLE.get(kind, set()):
                at += 1
                inner = ""
                if word in ("MACRO", "PIN"):
                    inner = stream[at][1]
                    at += 1
                entries.append((word, inner, line, body(word, inner)))
                continue
            if word not in SIMPLE.get(kind, set()):
                raise Unreadable(f"{path}:{line}: unparsed statement {word} in {kind} {name}".rstrip())
            words = statement()
            if kind == "UNITS":
                if words[:2] != ["DATABASE", "MICRONS"] or len(words) != 3:
                    raise Unreadable(f"{path}:{line}: unparsed units {' '.join(words)}")
                units = int(words[2])
            entries.append((word, words[1:], line, None))
        raise Unreadable(f"{path}: {kind} {name} has no END")

    while at < len(stream):
        line, word = stream[at]
        if word == "END" and at + 1 < len(stream) and stream[at + 1][1] == "LIBRARY":
            at += 2
            if at != len(stream):
                raise Unreadable(f"{path}:{stream[at][0]}: text after END LIBRARY")
            break
        if word in ("MACRO", "UNITS"):
            at += 1
            name = ""
            if word == "MACRO":
                name = stream[at][1]
                at += 1
            entries = body(word, name)
            if word == "MACRO":
                macros[name] = (line, entries)
            continue
        if word not in SIMPLE["library"]:
            raise Unreadable(f"{path}:{line}: unparsed statement {word}")
        statement()
    else:
        raise Unreadable(f"{path}: no END LIBRARY")
    if units is None:
        raise Unreadable(f"{path}: no UNITS section")
    return macros


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text} is not a number") from None


def shapes(entries, where):
    """LAYER and RECT statements of a PORT or OBS body, as (layer, box in microns)."""
    found = []
    layer = None
    for word, words, line, _ in entries:
        if word == "LAYER":
            layer = words[0]
        elif word == "RECT":
            if layer is None or len(words) != 4:
                raise Unreadable(f"{where}, line {line}: RECT without a layer or with {len(words)} figures")
            found.append((layer, tuple(number(value, f"{where}, line {line}") for value in words)))
    return found


def read_macro(macros, cell, path):
    if cell not in macros:
        raise Unreadable(f"{path}: no MACRO {cell} (found {', '.join(macros) or 'none'})")
    line, entries = macros[cell]
    macro = {"pins": {}, "obstructions": collections.defaultdict(int), "size": None}
    for word, words, entry_line, inner in entries:
        if word == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                raise Unreadable(f"{path}:{entry_line}: unparsed SIZE")
            macro["size"] = (number(words[0], path), number(words[2], path))
        elif word == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            for pin_word, pin_words, pin_line, port in inner:
                if pin_word == "DIRECTION":
                    pin["direction"] = pin_words[0]
                elif pin_word == "USE":
                    pin["use"] = pin_words[0]
                elif pin_word == "PORT":
                    pin["shapes"].extend(shapes(port, f"{path}: pin {words}"))
            macro["pins"][words] = pin
        elif word == "OBS":
            for layer, _ in shapes(inner, f"{path}: OBS"):
                macro["obstructions"][layer] += 1
    if macro["size"] is None:
        raise Unreadable(f"{path}: MACRO {cell} has no SIZE")
    if not macro["pins"]:
        raise Unreadable(f"{path}: MACRO {cell} has no PIN")
    return macro


def read_layer_map(path):
    """Pin and label layers of each metal from the kit's stream map."""
    pins, labels = {}, {}
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise Unreadable(f"{path}:{number_}: unparsed map line: {line}")
        name, purposes, layer, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
        if name == "NAME" and purposes[0].endswith("/PIN"):
            labels[purposes[0][:-4]] = (layer, datatype)
        elif purposes == ["PIN", "LEFPIN"]:
            pins[name] = (layer, datatype)
    return pins, labels


def read_gds_pins(gds, cell_name, pin_layers, label_layers):
    """Pin shapes and labels of the cell itself, in nm, by metal."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell(cell_name)
    if cell is None:
        raise Unreadable(f"{gds}: no cell {cell_name}")
    scale = layout.dbu * 1000
    boxes, labels = [], []
    for metal, (layer, datatype) in sorted(pin_layers.items()):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
                box = shape.bbox()
                boxes.append((metal, tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))))
            elif not shape.is_text():
                raise Unreadable(f"{gds}: pin shape on {metal} that is not a rectangle: {shape}")
    for metal, (layer, datatype) in sorted(label_layers.items()):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if not shape.is_text():
                raise Unreadable(f"{gds}: label layer of {metal} holds a shape that is not text: {shape}")
            labels.append((metal, shape.text.string, round(shape.text.x * scale), round(shape.text.y * scale)))
    return boxes, labels, [round(value * scale) for value in (cell.bbox().left, cell.bbox().bottom, cell.bbox().right, cell.bbox().top)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--gds", type=pathlib.Path, help="layout whose pins the LEF must show")
    parser.add_argument("--layer-map", type=pathlib.Path, help="the kit's stream layer map")
    parser.add_argument("--tolerance-nm", type=int, default=5)
    parser.add_argument("--supply-layer", help="layer that every supply pin must be on")
    parser.add_argument("--supplies", default="", help="supply pins that the LEF must have, comma-separated")
    arguments = parser.parse_args()

    # Read the abstract
    print(f"check_lef: {arguments.lef}, macro {arguments.cell}")
    try:
        macro = read_macro(read_lef(arguments.lef), arguments.cell, arguments.lef)
    except (OSError, Unreadable) as error:
        print(f"check_lef: {error}")
        print("check_lef: FAIL (unreadable input)")
        return 2
    pins = macro["pins"]
    layers = collections.Counter(layer for pin in pins.values() for layer, _ in pin["shapes"])
    print(f"check_lef: size {macro['size'][0]} x {macro['size'][1]} um, {len(pins)} pins, "
          f"{sum(layers.values())} pin shapes ({', '.join(f'{name} {count}' for name, count in sorted(layers.items()))})")
    print(f"check_lef: obstructions on {', '.join(sorted(macro['obstructions'])) or 'no layer'}")
    problems = []
    if not macro["obstructions"]:
        problems.append("the LEF has no obstruction")
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            problems.append(f"pin {name} has no shape")
        if pin["direction"] is None:
            problems.append(f"pin {name} has no direction")

    # Supply pins on their layer
    for supply in filter(None, arguments.supplies.split(",")):
        pin = pins.get(supply)
        if pin is None:
            problems.append(f"supply pin {supply} is missing")
            continue
        on = sorted({layer for layer, _ in pin["shapes"]})
        print(f"check_lef: supply {supply}, USE {pin['use']}, {len(pin['shapes'])} shapes on {', '.join(on)}")
        if pin["use"] not in ("POWER", "GROUND"):
            problems.append(f"supply pin {supply} has USE {pin['use']}")
        if arguments.supply_layer and on != [arguments.supply_layer]:
            problems.append(f"supply pin {supply} is on {', '.join(on)}, not {arguments.supply_layer} alone")

    # Pins of the layout, matched by layer and position
    if arguments.gds:
        if not arguments.layer_map:
            print("check_lef: --gds needs --layer-map")
            return 2
        try:
            pin_layers, label_layers = read_layer_map(arguments.layer_map)
            print(f"check_lef: reading {arguments.gds}")
            boxes, labels, bbox = read_gds_pins(arguments.gds, arguments.cell, pin_layers, label_layers)
        except (OSError, Unreadable) as error:
            print(f"check_lef: {error}")
            print("check_lef: FAIL (unreadable input)")
            return 2
        print(f"check_lef: layout cell {arguments.cell}: {len(boxes)} pin shapes, {len(labels)} labels")
        unknown_layers = set(layers) - set(pin_layers)
        if unknown_layers:
            problems.append(f"LEF pin layers without a stream layer: {', '.join(sorted(unknown_layers))}")

        # Name each layout shape by the labels inside it
        names = collections.defaultdict(set)
        for metal, text, x, y in labels:
            inside = [at for at, (layer, box) in enumerate(boxes)
                      if layer == metal and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not inside:
                problems.append(f"label {text} on {metal} at ({x / 1000:.3f}, {y / 1000:.3f}) lies on no pin shape")
            for at in inside:
                names[at].add(text)

        # Match every LEF shape to a layout shape
        tolerance = arguments.tolerance_nm
        matched = set()
        labelled = collections.defaultdict(bool)
        for name, pin in sorted(pins.items()):
            for layer, rectangle in pin["shapes"]:
                box = tuple(round(value * 1000) for value in rectangle)
                hits = [at for at, (metal, other) in enumerate(boxes)
                        if metal == layer and all(abs(a - b) <= tolerance for a, b in zip(box, other))]
                if not hits:
                    problems.append(f"pin {name} shape {rectangle} on {layer} has no layout pin shape within {tolerance} nm")
                    continue
                for at in hits:
                    matched.add(at)
                    if names[at] and name not in names[at]:
                        problems.append(f"pin {name} shape {rectangle} on {layer} lies on a layout shape labelled {', '.join(sorted(names[at]))}")
                    labelled[name] |= name in names[at]
        for name in sorted(pins):
            if not labelled[name]:
                problems.append(f"pin {name} has no layout shape labelled with its name")

        # Every layout pin must be in the LEF
        for at, (metal, box) in enumerate(boxes):
            if at not in matched:
                problems.append(f"layout pin shape {tuple(value / 1000 for value in box)} on {metal} "
                                f"({', '.join(sorted(names[at])) or 'no label'}) is not in the LEF")
        for text in sorted({text for _, text, _, _ in labels} - set(pins)):
            problems.append(f"layout pin {text} is not in the LEF")
        print(f"check_lef: {len(matched)} of {len(boxes)} layout pin shapes matched, "
              f"{sum(labelled.values())} of {len(pins)} pins labelled")

    for problem in problems:
        print(f"check_lef: MISMATCH {problem}")
    if problems:
        print(f"check_lef: FAIL ({len(problems)} mismatches)")
        return 1
    print("check_lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
