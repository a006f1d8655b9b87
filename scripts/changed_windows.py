#!/usr/bin/env python3
"""DRC windows of a die whose shapes an ECO may have changed, from the DEF before and after."""
import argparse
import json
import math
import re
import sys
from pathlib import Path

WINDOW_UM = 10.0
# Widen each change by this much: the deck's cut keeps 0.6 um around a
# window. A cell is taken as 6 um square from its origin, wider than any
# cell that an ECO adds.
MARGIN_UM = 1.0
CELL_UM = 6.0

POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def sections(text):
    """The DEF's text outside COMPONENTS and NETS, its components and its nets."""
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    rest = text.replace(components, "").replace(nets, "")
    # Groups and regions place no shape
    rest = re.sub(r"^GROUPS .*?^END GROUPS$", "", rest, flags=re.M | re.S)
    rest = re.sub(r"^DESIGN .*$|^#.*$", "", rest, flags=re.M)
    return rest, components, nets


def read_components(section, units):
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        found[match.group(1)] = (match.group(2), place.groups() if place else None)
    return found


def read_nets(section):
    found = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        found[block.split()[0]] = block
    return found


def segments(block, units):
    """Each straight piece of a net's routing, as a box in um."""
    boxes = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER|\+ SHIELD", block)[1:]:
        previous = None
        for x, y in POINT.findall(statement):
            x = previous[0] if x == "*" else int(x) / units
            y = previous[1] if y == "*" else int(y) / units
            start = previous or (x, y)
            boxes.append((min(start[0], x), min(start[1], y), max(start[0], x), max(start[1], y)))
            previous = (x, y)
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, type=Path)
    parser.add_argument("--after", required=True, type=Path)
    parser.add_argument("--die", nargs=4, type=float, required=True, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                        help="the GDS's outline in um, on which the deck lays its windows")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    texts = [path.read_text() for path in (args.before, args.after)]
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", texts[0], re.M).group(1))
    (rest_before, components_before, nets_before), (rest_after, components_after, nets_after) = map(sections, texts)
    if rest_before != rest_after:
        print("changed_windows: FAIL the DEFs differ outside their components and nets, which this script does not place")
        return 1

    boxes = []
    before, after = read_components(components_before, units), read_components(components_after, units)
    moved = [name for name in before.keys() | after.keys() if before.get(name) != after.get(name)]
    for name in moved:
        for entry in (before.get(name), after.get(name)):
            if entry and entry[1]:
                x, y = int(entry[1][0]) / units, int(entry[1][1]) / units
                boxes.append((x - MARGIN_UM, y - MARGIN_UM, x + CELL_UM + MARGIN_UM, y + CELL_UM + MARGIN_UM))
    before, after = read_nets(nets_before), read_nets(nets_after)
    rerouted = [name for name in before.keys() | after.keys() if before.get(name) != after.get(name)]
    for name in rerouted:
        for block in (before.get(name), after.get(name)):
            if block:
                boxes += [(x0 - MARGIN_UM, y0 - MARGIN_UM, x1 + MARGIN_UM, y1 + MARGIN_UM)
                          for x0, y0, x1, y1 in segments(block, units)]
    print(f"changed_windows: {len(moved)} components and {len(rerouted)} nets differ")

    left, bottom, right, top = args.die
    columns, lines = math.ceil((right - left) / WINDOW_UM), math.ceil((top - bottom) / WINDOW_UM)
    width, height = (right - left) / columns, (top - bottom) / lines
    changed = set()
    for x0, y0, x1, y1 in boxes:
        for column in range(max(0, int((x0 - left) // width)), min(columns, int((x1 - left) // width) + 1)):
            for line in range(max(0, int((y0 - bottom) // height)), min(lines, int((y1 - bottom) // height) + 1)):
                changed.add((column, line))
    print(f"changed_windows: {len(changed)} of {columns * lines} windows hold a change")
    if args.out:
        args.out.write_text(json.dumps({"windows": columns * lines, "changed": sorted(map(list, changed))}) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
