#!/usr/bin/env python3
"""Block GDS holds the signed-off slice GDS and no empty cell of its own."""

import argparse
import collections
import sys

import klayout.db as db


def contents(layout, cell):
    """Distinct shapes per layer, shape count and instances of one cell, without its children's."""
    shapes = {}
    count = 0
    for index in layout.layer_indexes():
        found = cell.shapes(index)
        if found.size():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = frozenset(str(shape.text if shape.is_text() else shape.polygon) for shape in found.each())
            count += found.size()
    instances = collections.Counter(layout.cell(instance.cell_index).name for instance in cell.each_inst())
    return shapes, count, instances


def tree(layout, top):
    return [top] + [layout.cell(index) for index in top.called_cells()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block", help="block GDS")
    parser.add_argument("slice", help="slice GDS as signed off")
    parser.add_argument("--block-cell", default="aqm_top")
    parser.add_argument("--slice-cell", default="aqm_slice")
    arguments = parser.parse_args()

    # Read both layouts
    block = db.Layout()
    block.read(arguments.block)
    part = db.Layout()
    part.read(arguments.slice)
    print(f"check_gds: {arguments.block}: {block.cells()} cells; {arguments.slice}: {part.cells()} cells")
    problems = []
    block_top = block.cell(arguments.block_cell)
    slice_top = part.cell(arguments.slice_cell)
    if block_top is None or slice_top is None:
        print(f"check_gds: FAIL, no cell {arguments.block_cell} in the block or {arguments.slice_cell} in the slice")
        return 1
    if [cell.name for cell in part.top_cells()] != [arguments.slice_cell]:
        problems.append(f"the slice GDS has top cells {[cell.name for cell in part.top_cells()]}")

    # Find the placed slices
    placed = [instance for instance in block_top.each_inst() if block.cell(instance.cell_index).name == arguments.slice_cell]
    print(f"check_gds: {len(placed)} instances of {arguments.slice_cell} in {arguments.block_cell}")
    if not placed:
        problems.append(f"{arguments.block_cell} places no {arguments.slice_cell}")
    held = block.cell(arguments.slice_cell)
    if held is None or held.is_empty():
        problems.append(f"the block GDS holds no {arguments.slice_cell} layout, or an empty one")

    # Compare every cell of the slice tree, by its distinct shapes on each layer and its instances.
    # Cells that the block and the slice share are read from both files when the block GDS is merged,
    # so their shapes may stand there twice.
    compared = 0
    doubled = 0
    for cell in tree(part, slice_top):
        other = block.cell(cell.name)
        if other is None:
            problems.append(f"slice cell {cell.name} is missing from the block GDS")
            continue
        slice_shapes, slice_count, slice_instances = contents(part, cell)
        block_shapes, block_count, block_instances = contents(block, other)
        if slice_shapes != block_shapes or slice_instances != block_instances:
            problems.append(f"slice cell {cell.name} differs in the block GDS")
        elif block_count > slice_count:
            doubled += 1
        compared += 1
    print(f"check_gds: {compared} cells of the {arguments.slice_cell} tree compared, "
          f"{doubled} of them with repeated shapes in the block GDS")

    # An empty cell is allowed only where the slice's own GDS has it empty as well
    kit_empty = {cell.name for cell in tree(part, slice_top) if not contents(part, cell)[1] and cell.child_cells() == 0}
    empty = [cell.name for cell in tree(block, block_top) if not contents(block, cell)[1] and cell.child_cells() == 0]
    print(f"check_gds: {len(empty)} empty cells in the block tree, {len(kit_empty)} in the slice tree")
    for name in sorted(set(empty) - kit_empty):
        problems.append(f"cell {name} is empty in the block GDS")

    for problem in problems:
        print(f"check_gds: {problem}")
    if problems:
        print("check_gds: FAIL")
        return 1
    print("check_gds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
