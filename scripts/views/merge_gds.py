#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : top GDS with the block layout merged in
# ============================================================================
import argparse
import sys

import klayout.db as db


def shape_counts(layout, cell):
    counts = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            counts[(info.layer, info.datatype)] = count
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.top)
    block = db.Layout()
    block.read(args.block)

    # Inputs
    if top.dbu != block.dbu:
        sys.exit(f"merge_gds: database units differ, {top.dbu} and {block.dbu}")
    block_tops = [cell.name for cell in block.top_cells()]
    if block_tops != [args.cell]:
        sys.exit(f"merge_gds: {args.block} has top cells {block_tops}, not {args.cell}")
    holder = top.cell(args.cell)
    if holder is None:
        sys.exit(f"merge_gds: {args.top} has no cell {args.cell}")
    placements = sum(1 for _ in holder.each_parent_inst())
    if placements == 0:
        sys.exit(f"merge_gds: {args.cell} is not placed in {args.top}")
    top_cell = top.top_cells()[0]
    top_box = top_cell.dbbox()

    # Cells that both files hold come from the same kit GDS and must match,
    # because the block's copy replaces the top's.
    for cell in block.each_cell():
        if cell.name == args.cell:
            continue
        other = top.cell(cell.name)
        if other is not None and shape_counts(top, other) != shape_counts(block, cell):
            sys.exit(f"merge_gds: cell {cell.name} differs between the two files")

    # Merge
    # The flow writes the block into the top as an empty cell of its own
    # name. Reading the block's file with OverwriteCell puts its layout into
    # that cell and leaves every placement as it is.
    if holder.is_empty():
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        top.read(args.block, options)
        state = "merged"
    else:
        state = "already held"

    merged = top.cell(args.cell)
    block_box = block.cell(args.cell).dbbox()
    if merged.is_empty() or merged.dbbox() != block_box:
        sys.exit(f"merge_gds: {args.cell} is {merged.dbbox()} after the merge, {block_box} expected")
    if top.top_cells()[0].name != top_cell.name or top.top_cells()[0].dbbox() != top_box:
        sys.exit("merge_gds: the top cell changed in the merge")
    if len(top.top_cells()) != 1:
        sys.exit(f"merge_gds: {len(top.top_cells())} top cells after the merge")

    top.write(args.out)
    empty = sorted(cell.name for cell in top.each_cell() if cell.is_empty())
    print(f"merge_gds: {args.cell} {state}, {placements} placements, {top.cells()} cells, "
          f"empty cells: {', '.join(empty) if empty else 'none'}")


if __name__ == "__main__":
    main()
