#!/usr/bin/env python3
# Flat GDS merge

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Fill a top level's empty block cells with the blocks' own GDS.")
    parser.add_argument("--top", required=True, help="top level GDS, with each hardened block as an empty cell")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="hardened block cell name and its GDS; may be repeated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top)
    top_cells = [cell.name for cell in layout.top_cells()]
    if len(top_cells) != 1:
        sys.exit(f"merge_gds: {args.top} has {len(top_cells)} top cells, expected one")
    print(f"merge_gds: read {args.top}, top cell {top_cells[0]}")

    for item in args.block:
        name, _, path = item.partition("=")
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"merge_gds: the top has no cell {name}")
        if not cell.is_empty():
            sys.exit(f"merge_gds: cell {name} in the top is not empty, refusing to overwrite it")
        instances = cell.parent_cells()
        if instances == 0:
            sys.exit(f"merge_gds: cell {name} is never placed in the top")

        # Read the block into the same layout. Its top cell fills the empty
        # cell of the same name, and the library cells that both share are
        # kept as the top drew them, so that no shape is doubled.
        block = db.Layout()
        block.read(path)
        if block.top_cell().name != name:
            sys.exit(f"merge_gds: {path} has top cell {block.top_cell().name}, expected {name}")
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
        layout.read(path, options)
        filled = layout.cell(name)
        if filled.is_empty():
            sys.exit(f"merge_gds: cell {name} is still empty after reading {path}")
        print(f"merge_gds: filled {name} from {path} ({filled.bbox().width() * layout.dbu:.1f} x "
              f"{filled.bbox().height() * layout.dbu:.1f} um)")

    # Check that no empty cell other than fill is left
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.parent_cells() > 0]
    if empty:
        print(f"merge_gds: empty cells left: {' '.join(sorted(empty))}")

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
