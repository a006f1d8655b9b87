#!/usr/bin/env python3
"""Windows of a die that the DRC deck's draws have checked."""
import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
# Shapes of a window's file that place it: cell-sized ones, since long wires
# and rails are written whole and reach far beyond the window
SMALL_UM = 2.0
# The cut keeps every shape within this distance of the window
MARGIN_UM = 0.6


def die_grid(gds, top):
    """(left, bottom, column width, line height, columns, lines) of the die's windows."""
    layout = db.Layout()
    layout.read(str(gds))
    box = layout.cell(top).dbbox()
    columns, lines = (math.ceil(size / WINDOW_UM) for size in (box.width(), box.height()))
    return box.left, box.bottom, box.width() / columns, box.height() / lines, columns, lines


def window_of(path, grid):
    """The window whose square, widened by the cut's margin, every shape of the file touches.

    The file holds each shape that touches the window widened by 0.6 um, and
    the nearest tap cell, which may lie outside it. The square that holds
    most of the small shapes is tried first, then its neighbours, since a
    window over a block's empty inside holds more shapes of its margin than
    of its own square.
    """
    left, bottom, width, height, columns, lines = grid
    layout = db.Layout()
    layout.read(str(path))
    boxes = []
    for cell in layout.top_cells():
        for index in layout.layer_indexes():
            boxes += [shape.dbbox() for shape in cell.shapes(index).each() if not shape.dbbox().empty()]
    counts = {}
    for box in boxes:
        if box.width() <= SMALL_UM and box.height() <= SMALL_UM:
            square = (int((box.center().x - left) // width), int((box.center().y - bottom) // height))
            counts[square] = counts.get(square, 0) + 1
    if not counts:
        return None, 0
    first = max(counts, key=counts.get)

    def touching(square):
        column, line = square
        zone = db.DBox(left + column * width, bottom + line * height,
                       left + (column + 1) * width, bottom + (line + 1) * height).enlarged(MARGIN_UM, MARGIN_UM)
        return sum(box.touches(zone) for box in boxes)

    candidates = [(first[0] + dx, first[1] + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                  if 0 <= first[0] + dx < columns and 0 <= first[1] + dy < lines]
    scores = {square: touching(square) for square in candidates}
    best = max(candidates, key=lambda square: (scores[square], square == first))
    return best, scores[best] / len(boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the die's GDS, as the draws read it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--draw", nargs="*", default=[], help="sign-off output folders of DRC draws")
    parser.add_argument("--counted", nargs="*", default=[],
                        help="this script's JSON of draws on the same layout, counted before their window files were removed")
    parser.add_argument("--earlier", help="this script's JSON of draws on an earlier layout of the same die")
    parser.add_argument("--changed", help="changed_windows.py's JSON of the windows that differ from that layout")
    parser.add_argument("--out", help="JSON file of each draw's windows and the union")
    args = parser.parse_args()

    grid = die_grid(args.gds, args.top)
    total = grid[4] * grid[5]
    print(f"drc_union: {args.top} has {grid[4]} x {grid[5]} = {total} windows")
    union, result, failed = set(), {"windows": total, "draws": {}}, False
    for path in args.counted:
        counted = json.loads(Path(path).read_text())
        if counted["windows"] != total:
            print(f"drc_union: FAIL {path} belongs to another grid")
            failed = True
            continue
        for folder, entry in counted["draws"].items():
            if entry["status"] == "pass":
                union |= set(map(tuple, entry["windows"]))
            result["draws"][folder] = entry
            print(f"drc_union: {folder} (counted before): {entry['status']}, {len(entry['windows'])} windows, "
                  f"union {len(union)} of {total}")
    for folder in args.draw:
        report = Path(folder) / "report.json"
        files = sorted((Path(folder) / "drc").glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem)))
        verdict = json.loads(report.read_text())["checks"] if report.is_file() else None
        drc = next((check for check in verdict if check.get("name") == "drc"), None) if isinstance(verdict, list) \
            else (verdict or {}).get("drc")
        status = drc.get("status") if drc else "missing"
        found = set()
        for path in files:
            square, share = window_of(path, grid)
            if square is None or share < 0.5:
                print(f"drc_union: FAIL {path} cannot be placed (share {share:.2f})")
                failed = True
                continue
            found.add(square)
        if len(found) != len(files):
            print(f"drc_union: FAIL {folder}: {len(files)} window files give {len(found)} windows")
            failed = True
        if status != "pass":
            print(f"drc_union: FAIL {folder}: its DRC check is {status}")
            failed = True
        if status == "pass":
            union |= found
        result["draws"][str(folder)] = {"status": status, "windows": sorted(map(list, found))}
        print(f"drc_union: {folder}: {status}, {len(found)} windows, union {len(union)} of {total}")
    # Windows of the earlier layout's draws in which nothing changed
    if bool(args.earlier) != bool(args.changed):
        print("drc_union: FAIL --earlier needs --changed, and the other way round")
        return 1
    if args.earlier:
        earlier = json.loads(Path(args.earlier).read_text())
        changed = json.loads(Path(args.changed).read_text())
        if earlier["windows"] != total or changed["windows"] != total:
            print("drc_union: FAIL the earlier draws or the changed windows belong to another grid")
            return 1
        carried = set(map(tuple, earlier["union"])) - set(map(tuple, changed["changed"]))
        result["carried"] = sorted(map(list, carried))
        print(f"drc_union: {len(carried)} windows of the earlier draws hold no change, "
              f"{len(carried - union)} of them in no draw of this layout")
        union |= carried
    result["union"] = sorted(map(list, union))
    missing = sorted(set((i, j) for i in range(grid[4]) for j in range(grid[5])) - union)
    result["missing"] = sorted(map(list, missing))
    if args.out:
        Path(args.out).write_text(json.dumps(result) + "\n")
    print(f"drc_union: {len(union)} of {total} windows in a passing draw, {len(missing)} in none")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
