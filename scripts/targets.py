#!/usr/bin/env python3
"""Targets that the sign-off does not measure"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SRAMS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256"]

START_UTILIZATION_PCT = 63.0
CHANNEL_MAX_UM = 12.0
SLVT_MAX_PCT = 35.0
SRAMS_PER_SLICE = 7
READ_LATENCY_MAX = 14
ACK_LATENCY_MAX = 6
INSERTION_MAX_PS = {"clk_core": 650.0, "clk_axil": 760.0}
SKEW_MAX_PS = 120.0
HUB_TO_SLICE_MAX_PS = 60.0

# The sign-off holds each level's synthesized cells to 1.5 times its 'cells'
# setting. The placed count is held to the same bar.
SIZE_RATIO = 1.5

CHECKS = ["utilization", "channels", "slvt", "cells", "latency", "clock"]


class Unreadable(Exception):
    pass


# LEF and DEF reading

def read_lef(paths):
    """{master: (class, width_um, height_um)} of the given LEF files."""
    masters = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise Unreadable(f"missing LEF {path}")
        name = None
        skipping = False
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                skipping = True
            elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                skipping = False
            if skipping:
                continue
            if words[0] == "MACRO" and len(words) > 1 or words[0] == "SITE" and len(words) > 1 and name is None:
                name, kind, size, in_pin = words[1], "SITE" if words[0] == "SITE" else "", None, False
            elif name is None:
                continue
            elif words[0] == "PIN":
                in_pin = True
            elif words[0] == "CLASS" and not in_pin and not kind:
                kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and len(words) >= 4 and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if size is not None:
                    masters[name] = (kind, size[0], size[1])
                name = None
    if not masters:
        raise Unreadable(f"no MACRO with a SIZE in {', '.join(map(str, paths))}")
    return masters


class Def:
    """Die, rows, regions and components of a DEF file."""

    def __init__(self, path):
        path = Path(path)
        if not path.is_file():
            raise Unreadable(f"missing DEF {path}")
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.regions = {}
        self.components = []
        section = None
        statement = ""
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    if len(numbers) >= 4:
                        self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW" and len(words) >= 11:
                    self.rows.append(words)
                elif words[0] in ("COMPONENTS", "REGIONS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                self.statement(section, statement.strip())
                statement = ""
        if self.units is None or self.die is None:
            raise Unreadable(f"{path} has no UNITS or DIEAREA")
        if not self.components:
            raise Unreadable(f"{path} has no COMPONENTS")
        self.die = tuple(value / self.units for value in self.die)

    def statement(self, section, text):
        words = text.rstrip(" ;").split()
        if len(words) < 3 or words[0] != "-":
            return
        if section == "REGIONS":
            numbers = [float(word) / self.units for word in re.findall(r"-?\d+(?:\.\d+)?", text)]
            if len(numbers) >= 4:
                self.regions[words[1].replace("\\", "")] = tuple(numbers[:4])
            return
        component = {"name": words[1].replace("\\", ""), "master": words[2], "status": "UNPLACED",
                     "x": None, "y": None, "orient": "N", "halo": None}
        match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
        if match:
            component.update(status=match[1], x=float(match[2]) / self.units, y=float(match[3]) / self.units,
                             orient=match[4])
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", text)
        if halo:
            component["halo"] = tuple(float(value) / self.units for value in halo.groups())
        self.components.append(component)

    def core(self, masters):
        """Bounding box of the rows, in um."""
        if not self.rows:
            raise Unreadable(f"{self.path} has no ROW")
        boxes = []
        for row in self.rows:
            site = masters.get(row[2])
            if site is None or site[0] != "SITE":
                raise Unreadable(f"no LEF view of site {row[2]}")
            x, y = float(row[3]) / self.units, float(row[4]) / self.units
            count_x, count_y = int(row[7]), int(row[9])
            boxes.append((x, y, x + count_x * site[1], y + count_y * site[2]))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def outline(component, masters):
    _, width, height = masters[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def union_area(boxes):
    """Area covered by a set of boxes, counted once where they overlap."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        total += covered * (right - left)
    return total


def clip(box, core):
    return (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))


def kind_of(master, masters):
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("DECAP"):
        return "decap"
    if master not in masters:
        raise Unreadable(f"no LEF view of {master}")
    if masters[master][0].startswith("BLOCK"):
        return "macro"
    return "logic"


def threshold_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match[1]] if match else None


def census(design, masters):
    """Counts of a placed level: logic cells by threshold, the other kinds, SRAMs and unplaced cells."""
    counts = {"logic": 0, "fill": 0, "tap": 0, "decap": 0, "SLVT": 0, "LVT": 0, "RVT": 0,
              "srams": 0, "unplaced": 0, "other_macros": 0}
    for component in design.components:
        kind = kind_of(component["master"], masters)
        if component["status"] == "UNPLACED":
            counts["unplaced"] += 1
        if kind == "macro":
            if component["master"] in SRAMS:
                counts["srams"] += 1 if component["status"] != "UNPLACED" else 0
            else:
                counts["other_macros"] += 1
            continue
        counts[kind] += 1
        if kind == "logic":
            threshold = threshold_of(component["master"])
            if threshold:
                counts[threshold] += 1
    return counts


def config_setting(path, name):
    for line in Path(path).read_text().splitlines():
        match = re.match(rf"^\s*(?:override\s+)?(?:export\s+)?{name}\s*\??[:]?=\s*(.*?)\s*$", line)
        if match:
            return match[1]
    return None


def platform_lefs(arguments):
    lefs = [PLATFORM / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
    return lefs + [PLATFORM / "lef" / f"{sram}.lef" for sram in SRAMS] + [Path(path) for path in arguments.lef]


def need(arguments, *names):
    missing = [f"--{name.replace('_', '-')}" for name in names if not getattr(arguments, name)]
    if missing:
        raise Unreadable(f"no input given ({', '.join(missing)})")


# Checks

def check_utilization(arguments, report):
    need(arguments, "slice_start_def", "slice_config")
    masters = read_lef(platform_lefs(arguments))
    design = Def(arguments.slice_start_def)
    halo_words = (config_setting(arguments.slice_config, "MACRO_PLACE_HALO") or "").split()
    if len(halo_words) != 2:
        raise Unreadable(f"no MACRO_PLACE_HALO in {arguments.slice_config}")
    halo_x, halo_y = float(halo_words[0]), float(halo_words[1])

    core = design.core(masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = []
    macro_area = 0.0
    cell_area = 0.0
    physical_area = 0.0
    for component in design.components:
        kind = kind_of(component["master"], masters)
        _, width, height = masters.get(component["master"], ("", 0.0, 0.0))
        if kind == "macro":
            if component["x"] is None:
                raise Unreadable(f"macro {component['name']} is not placed in {design.path}")
            box = outline(component, masters)
            left, bottom, right, top = component["halo"] or (halo_x, halo_y, halo_x, halo_y)
            blocked.append(clip((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top), core))
            macro_area += width * height
        elif kind == "logic":
            cell_area += width * height
        else:
            physical_area += width * height
    if not blocked:
        raise Unreadable(f"no macro in {design.path}")
    free = core_area - union_area(blocked)
    percent = 100.0 * cell_area / free
    sizing_percent = 100.0 * (cell_area + macro_area) / core_area
    report("utilization", "slice utilization at the start of placement", sizing_percent, START_UTILIZATION_PCT, "%",
           ["definition: standard-cell and macro area over the core area, as the specification sizes the slice "
            "(taps, fill and decap left out)",
            f"{cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of {len(blocked)} macros over {core_area:.0f} um2 "
            f"of core, from {design.path}",
            f"cells alone over the core less the macros and their halos ({halo_x:g} x {halo_y:g} um): {percent:.1f}%, "
            f"and {physical_area:.0f} um2 of taps"])


def check_channels(arguments, report):
    need(arguments, "top_def", "slice_lef")
    masters = read_lef(platform_lefs(arguments) + [Path(arguments.slice_lef)])
    design = Def(arguments.top_def)
    core = design.core(masters)
    slices = [component for component in design.components if component["master"] == "pdcp_slice"]
    if len(slices) != arguments.slices:
        raise Unreadable(f"{len(slices)} pdcp_slice instances in {design.path}, expected {arguments.slices}")
    if any(component["x"] is None for component in slices):
        raise Unreadable(f"a slice is not placed in {design.path}")
    rooms = {}
    for name in arguments.rooms:
        if name not in design.regions:
            raise Unreadable(f"no region {name} in {design.path}")
        rooms[f"region {name}"] = design.regions[name]
    obstacles = {component["name"]: outline(component, masters) for component in slices}
    obstacles.update(rooms)

    # Find the nearest obstacle or core edge on each side of each slice
    gaps = {}
    for name, box in ((component["name"], obstacles[component["name"]]) for component in slices):
        sides = {
            "west": (box[0] - core[0], "core edge"),
            "east": (core[2] - box[2], "core edge"),
            "south": (box[1] - core[1], "core edge"),
            "north": (core[3] - box[3], "core edge"),
        }
        for other, other_box in obstacles.items():
            if other == name:
                continue
            overlap_y = min(box[3], other_box[3]) - max(box[1], other_box[1]) > 0
            overlap_x = min(box[2], other_box[2]) - max(box[0], other_box[0]) > 0
            candidates = []
            if overlap_y and other_box[2] <= box[0]:
                candidates.append(("west", box[0] - other_box[2]))
            if overlap_y and other_box[0] >= box[2]:
                candidates.append(("east", other_box[0] - box[2]))
            if overlap_x and other_box[3] <= box[1]:
                candidates.append(("south", box[1] - other_box[3]))
            if overlap_x and other_box[1] >= box[3]:
                candidates.append(("north", other_box[1] - box[3]))
            for side, gap in candidates:
                if gap < sides[side][0]:
                    sides[side] = (gap, other)
        for side, (gap, other) in sides.items():
            key = tuple(sorted((name, other))) if other in obstacles else (name, f"{side} {other}")
            gaps[key] = min(gap, gaps.get(key, gap))

    widest = max(gaps.values())
    lines = [f"{first} to {second}: {gap:.2f} um" for (first, second), gap in sorted(gaps.items())]
    lines.append(f"definition: the gap from each slice ({arguments.slice_lef}) to the next slice, to the "
                 f"{', '.join(arguments.rooms) or 'no'} room or to the core edge, from {design.path}")
    report("channels", "widest top channel", widest, CHANNEL_MAX_UM, " um", lines)


def level_census(arguments):
    need(arguments, "slice_def", "top_def", "slice_lef")
    masters = read_lef(platform_lefs(arguments) + [Path(arguments.slice_lef)])
    slice_counts = census(Def(arguments.slice_def), masters)
    top_counts = census(Def(arguments.top_def), masters)
    flat = {key: arguments.slices * slice_counts[key] + top_counts[key] for key in slice_counts}
    return slice_counts, top_counts, flat


def check_slvt(arguments, report):
    slice_counts, top_counts, flat = level_census(arguments)
    lines = []
    for label, counts in (("slice", slice_counts), ("top", top_counts), ("flat", flat)):
        share = 100.0 * counts["SLVT"] / counts["logic"] if counts["logic"] else 0.0
        lines.append(f"{label}: {counts['SLVT']} SLVT of {counts['logic']} cells ({share:.1f}%), "
                     f"LVT {counts['LVT']}, RVT {counts['RVT']}")
    lines.append(f"definition: share of SLVT among standard cells without fill, tap and decap, "
                 f"{arguments.slices} times the slice ({arguments.slice_def}) plus the top ({arguments.top_def})")
    if not flat["logic"]:
        raise Unreadable("no standard cell in either DEF")
    report("slvt", "SLVT share, both levels flat", 100.0 * flat["SLVT"] / flat["logic"], SLVT_MAX_PCT, "%", lines)


def read_cells_setting(path):
    match = re.search(r"^\s*cells\s*=\s*(\d+)", Path(path).read_text(), re.MULTILINE)
    if not match:
        raise Unreadable(f"no 'cells' setting in {path}")
    return int(match[1])


def check_cells(arguments, report):
    slice_counts, top_counts, flat = level_census(arguments)
    slice_bar = SIZE_RATIO * read_cells_setting(arguments.slice_limits)
    top_bar = SIZE_RATIO * read_cells_setting(arguments.top_limits)
    lines = []
    for label, counts in (("slice", slice_counts), ("top", top_counts), ("flat", flat)):
        lines.append(f"{label}: {counts['logic']} cells, {counts['srams']} SRAMs placed; apart: "
                     f"{counts['fill']} fill, {counts['tap']} tap, {counts['decap']} decap")
    unplaced = slice_counts["unplaced"] + top_counts["unplaced"]
    lines.append(f"definition: components of the DEFs ({arguments.slice_def}, {arguments.top_def}), "
                 f"{arguments.slices} times the slice plus the top; the bar is {SIZE_RATIO:g} times each "
                 f"level's 'cells' setting of the sign-off")
    report("cells", "placed cells, both levels flat", flat["logic"],
           arguments.slices * slice_bar + top_bar, "", lines)
    report("cells", "placed cells in one slice", slice_counts["logic"], slice_bar, "", [])
    report("cells", "placed cells of the top", top_counts["logic"], top_bar, "", [])
    report("cells", "unplaced components, both levels", unplaced, 0, "", [])
    expected = SRAMS_PER_SLICE * arguments.slices
    report("cells", "SRAMs placed against the planned count, difference", abs(expected - flat["srams"]), 0, "",
           [f"{flat['srams']} SRAMs placed of {expected} ({SRAMS_PER_SLICE} in each of {arguments.slices} slices)"])


def check_latency(arguments, report):
    need(arguments, "bench_log")
    path = Path(arguments.bench_log)
    if not path.is_file():
        raise Unreadable(f"missing bench log {path}")
    text = path.read_text(errors="replace")
    figures = {match[1]: int(match[2]) for match in re.finditer(r"^FIGURE (\w+) (-?\d+)\s*$", text, re.MULTILINE)}
    if not re.search(r"^BENCH PASS", text, re.MULTILINE):
        raise Unreadable(f"{path} does not end in BENCH PASS")

    # Read latency of each slice, or the longest and the spread where the log has no slice lines
    rows = {}
    for match in re.finditer(r"slice (\d+) leg ([AB]) read latency:((?: -?\d+)+)\s*$", text, re.MULTILINE):
        rows[(int(match[1]), match[2])] = [int(value) for value in match[3].split()]
    if rows:
        slices = sorted({slice for slice, _ in rows})
        if slices != list(range(arguments.slices)) or len(rows) != 2 * arguments.slices:
            raise Unreadable(f"read latency rows of slices {slices} in {path}, expected both legs of 0 to "
                             f"{arguments.slices - 1}")
        if any(value < 0 for row in rows.values() for value in row):
            raise Unreadable(f"a read latency in {path} was not measured")
        longest = max(max(row) for row in rows.values())
        unequal = sum(1 for (slice, leg), row in rows.items() if row != rows[(0, leg)])
        lines = [f"slice {slice}: at most {max(max(rows[(slice, 'A')]), max(rows[(slice, 'B')]))} cycles"
                 for slice in slices]
        report("latency", "read request to header or data beat, longest (cycles)", longest, READ_LATENCY_MAX, "",
               lines)
        report("latency", "slices whose latencies differ from slice 0's", unequal, 0, "",
               ["each leg, phase, head and start beat compared"])
    else:
        if "read_latency_cycles" not in figures or "read_latency_slice_spread_cycles" not in figures:
            raise Unreadable(f"no read latency figures in {path}")
        report("latency", "read request to first data beat, longest (cycles)", figures["read_latency_cycles"],
               READ_LATENCY_MAX, "", ["no row for each slice: the longest latency and the spread between slices "
                                      "stand in"])
        report("latency", "read latency difference between slices (cycles)",
               figures["read_latency_slice_spread_cycles"], 0, "", [])

    # Acknowledgment to slice state, the worst over every leg and slice
    if "ack_latency_cycles" not in figures:
        raise Unreadable(f"no acknowledgment latency (FIGURE ack_latency_cycles) in {path}")
    if figures["ack_latency_cycles"] < 0:
        raise Unreadable(f"no acknowledgment was timed in {path}")
    report("latency", "acknowledgment to slice state (cycles)", figures["ack_latency_cycles"], ACK_LATENCY_MAX, "",
           re.findall(r"^(ACK leg .*)$", text, re.MULTILINE))
    lost = re.search(r"^ACK lost (\d+)", text, re.MULTILINE)
    if lost:
        report("latency", "acknowledgments that changed no state", int(lost[1]), 0, "", [])


def check_clock(arguments, report):
    need(arguments, "flat_summary")
    path = Path(arguments.flat_summary)
    if not path.is_file():
        raise Unreadable(f"missing flat timing summary {path}")
    summary = json.loads(path.read_text())
    runs = {name: run for name, run in summary.get("runs", {}).items() if run.get("corner") == "slow"}
    if not runs:
        raise Unreadable(f"no slow-corner run in {path}")
    estimate = summary.get("top_parasitics") != "extracted"
    for name, run in sorted(runs.items()):
        clocks = run.get("clocks", {})
        for clock, limit in INSERTION_MAX_PS.items():
            if clock not in clocks:
                raise Unreadable(f"no {clock} figures in run {name} of {path}")
            figures = clocks[clock]
            lines = [f"min {figures['min']:.1f}, mean {figures['mean']:.1f} ps over {figures['pins']} pins"]
            if estimate:
                lines.append("estimate: the top's parasitics are placement estimates")
            report("clock", f"{clock} insertion, {name} (ps)", figures["max"], limit, "", lines)
            report("clock", f"{clock} skew across both levels, {name} (ps)", figures["skew"], SKEW_MAX_PS, "", [])
        offsets = [abs(entry["offset"]) for entry in clocks["clk_core"].get("slices", {}).values()]
        if len(offsets) != arguments.slices:
            raise Unreadable(f"{len(offsets)} slice offsets in run {name} of {path}, expected {arguments.slices}")
        report("clock", f"hub-to-slice mean offset, {name} (ps)", max(offsets), HUB_TO_SLICE_MAX_PS, "", [])


def parse_arguments():
    results = ROOT / "build" / "flow"
    slice_results = results / "slice" / "results" / "asap7" / "pdcp_slice" / "base"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("checks", nargs="*", default=CHECKS, help=f"any of {', '.join(CHECKS)} (default all)")
    parser.add_argument("--slice-start-def", help="slice DEF at the start of placement")
    parser.add_argument("--slice-config", default=ROOT / "flow" / "slice" / "config.mk")
    parser.add_argument("--slice-def", help="slice DEF as placed")
    parser.add_argument("--top-def", help="top DEF as placed")
    parser.add_argument("--slice-lef", default=slice_results / "pdcp_slice.lef")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as other macros")
    parser.add_argument("--rooms", nargs="*", default=["hub"], help="placement regions that bound channels")
    parser.add_argument("--slices", type=int, default=6)
    parser.add_argument("--slice-limits", default=ROOT / "signoff" / "pdcp_slice.limits.toml")
    parser.add_argument("--top-limits", default=ROOT / "signoff" / "pdcp_top.limits.toml")
    parser.add_argument("--bench-log", help="log of the testbench's latency run")
    parser.add_argument("--flat-summary", help="summary.json of the flat timing runs")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.checks if name not in CHECKS]
    if unknown:
        parser.error(f"unknown check {', '.join(unknown)}")
    return arguments


def main():
    arguments = parse_arguments()
    failed = []

    def report(check, label, figure, limit, unit, lines):
        verdict = "PASS" if figure <= limit else "FAIL"
        if verdict == "FAIL":
            failed.append(f"{check}: {label}")
        shown = f"{figure:.1f}" if isinstance(figure, float) else f"{figure}"
        bar = f"{limit:g}" if isinstance(limit, float) and limit.is_integer() else f"{limit}"
        print(f"  {verdict} {label}: {shown}{unit} (at most {bar}{unit})", flush=True)
        for line in lines:
            print(f"       {line}", flush=True)

    functions = {"utilization": check_utilization, "channels": check_channels, "slvt": check_slvt,
                 "cells": check_cells, "latency": check_latency, "clock": check_clock}
    for check in arguments.checks:
        print(f"targets: {check}", flush=True)
        try:
            functions[check](arguments, report)
        except (Unreadable, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            failed.append(f"{check}: cannot run")
            print(f"  FAIL cannot run: {error}", flush=True)

    print(f"targets: {len(arguments.checks)} checks, {len(failed)} failed items")
    for item in failed:
        print(f"  {item}")
    print(f"targets: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
