#!/usr/bin/env python3
"""Floorplan generator for pdcp_slice and pdcp_top."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# Kit grid (um)
ROW = 0.27
SITE = 0.054
M5_PITCH = 0.048
M5_OFFSET = 0.012
MACRO_Y_GRID = 0.048

# SRAM masters of a slice, as placed along its north edge from west to east.
# Each pair faces a shared channel: the west macro is mirrored (MY) so that
# its pins, which stand on the macro's left edge, face east into the channel.
BANK = "fakeram_256x128"
DESCRIPTORS = "fakeram_256x64"
LINKS = "fakeram7_256x32"
WHEEL = "fakeram7_64x256"
SLICE_MASTERS = [BANK, DESCRIPTORS, LINKS, WHEEL]

# Slice shape
# The outline is a limit (22,850 um2), and the core starts at 63%. The core
# reaches the die's west and east edges, where nothing of the top comes
# closer than the top's row halo. It stops one row short of the north and
# south edges, since the rails of the outer rows are centred on the core's
# edge and would reach past the die. The die's width is the utilization's
# need rounded up to the grid, and the channels share what the SRAM row
# leaves, rounded down to the site, so that the rounding never widens the die.
SLICE_UTILIZATION = 0.63
SLICE_HEIGHT = 112.0
SLICE_MARGIN_X = 0.0
SLICE_MARGIN_Y = ROW
SLICE_MIN_CHANNEL = 10.0
SLICE_PIN_GAP = 2.0
SLICE_MAX_PIN_TRACKS = 6

# Leave two M4 pitches between the descriptor table and the link list under
# it, because both SRAMs' M4 obstructions count as wide metal and need 72 nm.
# Abutted, the table's lowest pin (rd_out[0]) is 48 nm from the list's
# obstruction, and one pitch apart the two obstructions are 48 nm apart.
STACK_GAP = 0.096

# Top shape
# The hub strip is sized for a low density, because every bus and the west
# and north ports converge on it. With the notice counters in the RTL, 32%
# widened it by 0.9 um and the block past its outline limit (176,100 um2),
# so 32.5% keeps release 1.2's outline of 679.104 x 259.2 um.
HUB_MIN_WIDTH = 40.0
HUB_DENSITY = 0.325
CHANNEL = 12.0
TOP_MARGIN = 1.08


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def on_track(value, pitch, offset):
    return offset + round((value - offset) / pitch) * pitch


def fail(message):
    print(f"floorplan: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# Inputs

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def read_netlist(path, top):
    """Return the top module's ports in declaration order and its leaf cell counts."""
    text = Path(path).read_text()
    bodies = {}
    for match in re.finditer(r"^module\s+([\w$]+)\b(.*?)^endmodule", text, re.M | re.S):
        bodies[match.group(1)] = match.group(2)
    if top not in bodies:
        fail(f"module {top} not found in {path}")
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", bodies[top], re.M):
        direction, msb, lsb, names = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
        for name in names.split(","):
            ports.append({"name": name.strip(), "direction": direction, "width": width})

    # Count leaf cells, through the modules that synthesis kept
    def count(module):
        cells = {}
        for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(", bodies[module], re.M):
            master = match.group(1)
            if master in ("module", "assign", "input", "output", "wire", "inout"):
                continue
            inner = count(master) if master in bodies else {master: 1}
            for leaf, number in inner.items():
                cells[leaf] = cells.get(leaf, 0) + number
        return cells

    return ports, count(top)


def standard_cell_area(cells, sizes):
    area = 0.0
    missing = set()
    for master, count in cells.items():
        if master in sizes:
            width, height = sizes[master]
            area += width * height * count
        else:
            missing.add(master)
    return area, missing


def scan_growth(cells, sizes):
    """Area that swapping the flops for scan flops will add."""
    growth = 0.0
    flops = 0
    for master, count in cells.items():
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if not match:
            continue
        scan = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        if scan in sizes and master in sizes:
            flops += count
            growth += count * (sizes[scan][0] - sizes[master][0]) * sizes[master][1]
    return growth, flops


# Pin plan along one edge

def edge_pins(groups, start, end, pitch_grid, offset):
    """Spread groups of buses along an edge; each bus keeps its bits together in order."""
    count = sum(bus["pins"] for group in groups for bus in group)
    room = (end - start) - SLICE_PIN_GAP * (len(groups) - 1)
    tracks = min(SLICE_MAX_PIN_TRACKS, math.floor(room / count / pitch_grid))
    if tracks < 1:
        fail(f"{count} pins do not fit on {end - start:.1f} um")
    step = tracks * pitch_grid
    used = count * step + SLICE_PIN_GAP * (len(groups) - 1)
    position = on_track(start + (end - start - used) / 2, pitch_grid, offset)
    plan = []
    for index, group in enumerate(groups):
        if index:
            position = on_track(position + SLICE_PIN_GAP, pitch_grid, offset)
        for bus in group:
            plan.append({"bus": bus["name"], "width": bus["width"], "first": round(position, 4), "step": round(step, 4)})
            position += bus["pins"] * step
    return plan, step


def bus_list(ports, names):
    return [{"name": p["name"], "width": p["width"], "pins": max(1, p["width"])} for p in ports if p["name"] in names]


# Rooms and abutment

def abut(a, b):
    """Length of the edge that two rectangles {x0 y0 x1 y1} share."""
    if math.isclose(a[2], b[0], abs_tol=1e-6) or math.isclose(b[2], a[0], abs_tol=1e-6):
        return max(0.0, min(a[3], b[3]) - max(a[1], b[1]))
    if math.isclose(a[3], b[1], abs_tol=1e-6) or math.isclose(b[3], a[1], abs_tol=1e-6):
        return max(0.0, min(a[2], b[2]) - max(a[0], b[0]))
    return 0.0


def check_rooms(rooms, die):
    """The rooms must tile the die, and every slice room must abut the spine along its width."""
    total = 0.0
    names = list(rooms)
    for name in names:
        x0, y0, x1, y1 = rooms[name]
        if x0 < die[0] - 1e-6 or y0 < die[1] - 1e-6 or x1 > die[2] + 1e-6 or y1 > die[3] + 1e-6:
            fail(f"room {name} leaves the die")
        total += (x1 - x0) * (y1 - y0)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = rooms[first], rooms[second]
            if min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6:
                fail(f"rooms {first} and {second} overlap")
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    if not math.isclose(total, die_area, rel_tol=1e-6):
        fail(f"rooms cover {total:.1f} um2 of a {die_area:.1f} um2 die")
    for name in names:
        if name.startswith("slice"):
            width = rooms[name][2] - rooms[name][0]
            if abut(rooms[name], rooms["spine"]) < width - 1e-6:
                fail(f"room {name} does not abut the spine along its width")
    return True


# Writers

def write_outputs(out, design, die, core, tcl_lines, summary):
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{design}.mk").write_text(
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")
    (out / f"{design}.tcl").write_text("\n".join(tcl_lines) + "\n")
    (out / f"{design}.json").write_text(json.dumps(summary, indent=2) + "\n")


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


# Slice

def plan_slice(args, sizes):
    ports, cells = read_netlist(args.netlist, "pdcp_slice")
    macros = {name: cells.get(name, 0) for name in SLICE_MASTERS}
    if macros != {BANK: 4, DESCRIPTORS: 1, LINKS: 1, WHEEL: 1}:
        fail(f"unexpected SRAMs in the netlist: {macros}")
    logic_cells = {m: c for m, c in cells.items() if m not in SLICE_MASTERS}
    logic_area, missing = standard_cell_area(logic_cells, sizes)
    if missing:
        fail(f"no LEF size for {sorted(missing)[:5]}")
    growth, flops = scan_growth(logic_cells, sizes)
    sram_area = sum(sizes[m][0] * sizes[m][1] * n for m, n in macros.items())

    bank_w, bank_h = sizes[BANK]
    desc_w, desc_h = sizes[DESCRIPTORS]
    link_w, link_h = sizes[LINKS]
    wheel_w, wheel_h = sizes[WHEEL]
    stack_w = max(desc_w, link_w)
    row_width = 4 * bank_w + stack_w + wheel_w

    # Size the core for the utilization, at the planned height
    core_h = snap_down(SLICE_HEIGHT - 2 * SLICE_MARGIN_Y, 2 * ROW)
    needed = (logic_area + growth + sram_area) / args.utilization
    core_w = max(needed / core_h, row_width + 3 * SLICE_MIN_CHANNEL)
    die_w = snap_up(core_w + 2 * SLICE_MARGIN_X, 0.432)
    die_h = core_h + 2 * SLICE_MARGIN_Y
    core = (SLICE_MARGIN_X, SLICE_MARGIN_Y, die_w - SLICE_MARGIN_X, die_h - SLICE_MARGIN_Y)
    channel = snap_down((core[2] - core[0] - row_width) / 3, SITE)
    die = (0.0, 0.0, die_w, die_h)
    # Macro pins land on M4 tracks only from a y on the track pitch
    top = core[3]

    def north(height):
        return snap_down(top - height, MACRO_Y_GRID)

    # Macros from west to east, flush with the core's north edge
    places = []
    x = core[0]
    for pair in range(2):
        places.append((BANK, 2 * pair, x, north(bank_h), "MY"))
        x += bank_w + channel
        places.append((BANK, 2 * pair + 1, x, north(bank_h), "R0"))
        x += bank_w
    places.append((DESCRIPTORS, 0, x + stack_w - desc_w, north(desc_h), "MY"))
    link_y = snap_down(north(desc_h) - STACK_GAP - link_h, MACRO_Y_GRID)
    places.append((LINKS, 0, x + stack_w - link_w, link_y, "MY"))
    x += stack_w + channel
    places.append((WHEEL, 0, x, north(wheel_h), "R0"))
    if x + wheel_w > core[2] + 1e-6:
        fail("the SRAM row does not fit the core")

    # Pins on the south edge: leg A at the west end, the spine bus in the
    # middle with the clock at its centre, leg B at the east end
    leg_a_out = [p["name"] for p in ports if p["name"].startswith("a_") and p["direction"] == "output"]
    leg_a_in = [p["name"] for p in ports if p["name"].startswith("a_") and p["direction"] == "input"]
    leg_b_in = [p["name"] for p in ports if p["name"].startswith("b_") and p["direction"] == "input"]
    leg_b_out = [p["name"] for p in ports if p["name"].startswith("b_") and p["direction"] == "output"]
    middle = [p["name"] for p in ports if not p["name"].startswith(("a_", "b_")) and p["name"] != "clk_core"]
    half = len(middle) // 2
    middle = middle[:half] + ["clk_core"] + middle[half:]
    groups = [bus_list(ports, leg_a_out) + bus_list(ports, leg_a_in),
              bus_list(ports, middle),
              bus_list(ports, leg_b_in) + bus_list(ports, leg_b_out)]
    placed = sum(len(g) for g in groups)
    if placed != len(ports):
        fail(f"{len(ports) - placed} ports belong to no pin group")
    pins, step = edge_pins(groups, core[0], core[2], M5_PITCH, M5_OFFSET)

    # Power straps, on the kit's row pairs
    strap_pitch = 5.4

    tcl = [
        "# pdcp_slice plan, written by flow/floorplan.py",
        f"set plan_die {tcl_list(f'{v:.3f}' for v in die)}",
        f"set plan_core {tcl_list(f'{v:.3f}' for v in core)}",
        "set plan_macros {",
        *[f"  {{{m} {i} {x:.3f} {y:.3f} {o}}}" for m, i, x, y, o in places],
        "}",
        "set plan_pin_edge {south M5}",
        "set plan_pins {",
        *[f"  {{{p['bus']} {p['width']} {p['first']:.3f} {p['step']:.3f}}}" for p in pins],
        "}",
        f"set plan_strap_pitch {strap_pitch}",
    ]
    summary = {
        "design": "pdcp_slice",
        "die_um": [round(v, 3) for v in die],
        "core_um": [round(v, 3) for v in core],
        "channel_um": round(channel, 3),
        "logic_cells": sum(logic_cells.values()),
        "logic_area_um2": round(logic_area, 1),
        "scan_growth_um2": round(growth, 1),
        "scan_flops": flops,
        "sram_area_um2": round(sram_area, 1),
        "utilization_target": args.utilization,
        "utilization_planned": round((logic_area + growth + sram_area) / ((core[2] - core[0]) * (core[3] - core[1])), 4),
        "pin_count": sum(max(1, p["width"]) for p in ports),
        "pin_step_um": round(step, 3),
        "macros": [{"master": m, "index": i, "x": round(x, 3), "y": round(y, 3), "orient": o} for m, i, x, y, o in places],
    }
    write_outputs(Path(args.out), "pdcp_slice", die, core, tcl, summary)
    print(f"floorplan: slice die {die_w:.3f} x {die_h:.3f} um, channels {channel:.3f} um")
    print(f"floorplan: {sum(logic_cells.values())} cells of {logic_area:.0f} um2, "
          f"{flops} flops adding {growth:.0f} um2 as scan flops, SRAMs {sram_area:.0f} um2")
    print(f"floorplan: utilization {summary['utilization_planned']:.3f} planned, {len(ports)} ports, pin step {step:.3f} um")


# Top

def plan_top(args, sizes):
    ports, cells = read_netlist(args.netlist, "pdcp_top")
    slice_sizes = read_lef_sizes([args.slice_lef])
    if "pdcp_slice" not in slice_sizes:
        fail(f"no pdcp_slice in {args.slice_lef}")
    slice_w, slice_h = slice_sizes["pdcp_slice"]
    slices = cells.get("pdcp_slice", 0)
    if not 5 <= slices <= 8:
        fail(f"{slices} slices in the netlist, 5 to 8 are accepted")
    columns = math.ceil(slices / 2)
    hub_cells = {m: c for m, c in cells.items() if m != "pdcp_slice"}
    hub_area, missing = standard_cell_area(hub_cells, sizes)
    if missing:
        fail(f"no LEF size for {sorted(missing)[:5]}")
    hub_growth, _ = scan_growth(hub_cells, sizes)

    # Rooms from south to north, with the hub strip at the west end
    channel = snap_down(CHANNEL, ROW)
    gap = snap_down(channel / 2, SITE)
    die_h = 3 * channel + 2 * slice_h
    hub_width = max(HUB_MIN_WIDTH, snap_up((hub_area + hub_growth) / (HUB_DENSITY * die_h), SITE))
    die_w = snap_up(hub_width + columns * (gap + slice_w) + gap, 0.432)
    die = (0.0, 0.0, die_w, die_h)
    core = (TOP_MARGIN, TOP_MARGIN, die_w - TOP_MARGIN, die_h - TOP_MARGIN)
    bottom_y = channel
    spine_y = channel + slice_h
    top_y = spine_y + channel
    rooms = {
        "hub": (0.0, 0.0, hub_width, die_h),
        "south_channel": (hub_width, 0.0, die_w, channel),
        "spine": (hub_width, spine_y, die_w, top_y),
        "north_channel": (hub_width, top_y + slice_h, die_w, die_h),
    }
    places = []
    x = hub_width
    for column in range(columns):
        rooms[f"gap_top_{column}"] = (x, top_y, x + gap, top_y + slice_h)
        rooms[f"gap_bottom_{column}"] = (x, bottom_y, x + gap, spine_y)
        x += gap
        rooms[f"slice_{column}"] = (x, top_y, x + slice_w, top_y + slice_h)
        places.append((column, x, top_y, "R0"))
        bottom = columns + column
        if bottom < slices:
            rooms[f"slice_{bottom}"] = (x, bottom_y, x + slice_w, spine_y)
            places.append((bottom, x, bottom_y, "MX"))
        else:
            rooms[f"spare_{column}"] = (x, bottom_y, x + slice_w, spine_y)
        x += slice_w
    if die_w - x > 1e-6:
        rooms["east_top"] = (x, top_y, die_w, top_y + slice_h)
        rooms["east_bottom"] = (x, bottom_y, die_w, spine_y)
    check_rooms(rooms, die)

    # Pin regions along the edges, from and to in um
    regions = [
        ("pdcp_*", "west", 0.55 * die_h, die_h - 2.0),
        ("lega_*", "west", 0.10 * die_h, 0.55 * die_h),
        ("axil_*", "west", 2.0, 0.10 * die_h),
        ("legb_*", "north", 2.0, hub_width - 2.0),
        ("scan_*", "south", die_w - 120.0, die_w - 12.0),
        ("clk_* rst_*", "south", die_w - 10.0, die_w - 2.0),
    ]

    tcl = [
        "# pdcp_top plan, written by flow/floorplan.py",
        f"set plan_die {tcl_list(f'{v:.3f}' for v in die)}",
        f"set plan_core {tcl_list(f'{v:.3f}' for v in core)}",
        "set plan_slices {",
        *[f"  {{{i} {x:.3f} {y:.3f} {o}}}" for i, x, y, o in places],
        "}",
        "set plan_rooms {",
        *[f"  {{{name} {' '.join(f'{v:.3f}' for v in box)}}}" for name, box in rooms.items()],
        "}",
        "set plan_pin_regions {",
        *[f"  {{{{{g}}} {s} {a:.3f} {b:.3f}}}" for g, s, a, b in regions],
        "}",
    ]
    summary = {
        "design": "pdcp_top",
        "die_um": [round(v, 3) for v in die],
        "core_um": [round(v, 3) for v in core],
        "slices": slices,
        "slice_um": [slice_w, slice_h],
        "channel_um": channel,
        "gap_um": gap,
        "rooms": {name: [round(v, 3) for v in box] for name, box in rooms.items()},
        "slice_places": [{"index": i, "x": round(x, 3), "y": round(y, 3), "orient": o} for i, x, y, o in places],
        "top_cells": sum(hub_cells.values()),
        "hub_width_um": round(hub_width, 3),
        "hub_area_um2": round(hub_area, 1),
        "hub_scan_growth_um2": round(hub_growth, 1),
        "hub_density_planned": round((hub_area + hub_growth) / (hub_width * die_h), 4),
    }
    write_outputs(Path(args.out), "pdcp_top", die, core, tcl, summary)
    print(f"floorplan: top die {die_w:.3f} x {die_h:.3f} um ({die_w / die_h:.2f}:1), "
          f"{slices} slices of {slice_w:.3f} x {slice_h:.3f} um, channels {channel:.2f} um")
    print(f"floorplan: hub strip {hub_width:.3f} um wide for {sum(hub_cells.values())} cells of {hub_area:.0f} um2 "
          f"and {hub_growth:.0f} um2 of scan growth, {summary['hub_density_planned']:.3f} dense")
    print(f"floorplan: {len(rooms)} rooms tile the die, every slice abuts the spine")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef-dir", required=True, help="the kit's LEF folder")
    parser.add_argument("--slice-lef", help="the slice's abstract, for the top")
    parser.add_argument("--utilization", type=float, default=SLICE_UTILIZATION)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sizes = read_lef_sizes(sorted(Path(args.lef_dir).glob("*.lef")))
    if args.level == "slice":
        plan_slice(args, sizes)
    else:
        if not args.slice_lef:
            fail("the top needs --slice-lef")
        plan_top(args, sizes)


if __name__ == "__main__":
    main()
