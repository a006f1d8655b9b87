#!/usr/bin/env python3
"""Write a small die and draws of its windows, as the deck's cut writes them."""
import json
import sys
from pathlib import Path

import klayout.db as db

WINDOW = 10.0
MARGIN = 0.6


def die(path):
    """A 30 x 20 um die with a grid of small shapes, and one long rail."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case_top")
    metal = layout.layer(19, 0)
    for x in range(30):
        for y in range(20):
            top.shapes(metal).insert(db.DBox(x + 0.2, y + 0.2, x + 0.6, y + 0.5))
    top.shapes(metal).insert(db.DBox(0, 9.9, 30, 10.1))
    layout.write(str(path))
    return layout


def cut(layout, column, line, path):
    """The shapes that touch one window widened by the margin, written whole."""
    part = db.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell("case_top")
    zone = db.DBox(column * WINDOW, line * WINDOW, (column + 1) * WINDOW, (line + 1) * WINDOW).enlarged(MARGIN, MARGIN)
    top = layout.cell("case_top")
    for index in layout.layer_indexes():
        target = cell.shapes(part.layer(layout.get_info(index)))
        for shape in top.shapes(index).each_touching(zone.to_itype(layout.dbu)):
            target.insert(shape)
    part.write(str(path))


def draw(layout, folder, squares, status):
    (folder / "drc").mkdir(parents=True, exist_ok=True)
    for at, (column, line) in enumerate(squares):
        cut(layout, column, line, folder / "drc" / f"window{at}.gds")
    report = {"checks": [{"name": "drc", "status": status}]}
    (folder / "report.json").write_text(json.dumps(report))


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    layout = die(out / "die.gds")
    draw(layout, out / "draw_a", [(0, 0), (1, 0), (2, 1)], "pass")
    draw(layout, out / "draw_b", [(0, 1), (1, 1), (2, 0)], "pass")
    draw(layout, out / "draw_failed", [(1, 1)], "fail")
    print(f"make_case: a die of 6 windows and three draws in {out}")


if __name__ == "__main__":
    main()
