#!/usr/bin/env python3
# Floorplan picture

import argparse
import datetime
import hashlib
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

DBU = 0.001

# Okabe-Ito colours, which colour-blind readers can tell apart on paper and on screen
GREEN = 0x009E73
ORANGE = 0xD55E00
BLUE = 0x0072B2
PURPLE = 0xCC79A7
SKY = 0x56B4E9
BLACK = 0x000000
WHITE = 0xFFFFFF

PIN_GROUPS = [
    ("PDCP", ("pdcp_",), GREEN),
    ("LEG A", ("lega_",), ORANGE),
    ("AXI4-LITE", ("axil_",), PURPLE),
    ("LEG B", ("legb_",), BLUE),
    ("SCAN", ("scan_",), SKY),
    ("CLK, RST", ("clk_", "rst_"), BLACK),
]

SLICE_PIN_GROUPS = [
    ("leg_a", ("a_",), ORANGE),
    ("ingress", ("ing_", "tick_", "frame"), GREEN),
    ("leg_b", ("b_",), BLUE),
]

# Layers from the bottom of the picture to the top, with fill, frame and frame width
STYLES = [
    ("room", 0xD9D9D9, 0xD9D9D9, 1),
    ("hub", 0xF3E3A6, 0xF3E3A6, 1),
    ("slice", WHITE, WHITE, 1),
    ("wire", 0xC9D3DD, 0xC9D3DD, 1),
    ("sram", 0xA8A8A8, 0x6B6B6B, 1),
    ("outline", None, 0x303030, 2),
    *[("slice_pins_" + name, colour, colour, 1) for name, _, colour in SLICE_PIN_GROUPS],
    *[("bus_" + name, colour, colour, 1) for name, _, colour in SLICE_PIN_GROUPS],
    *[("pin_" + name, colour, colour, 1) for name, _, colour in PIN_GROUPS],
    ("ink", BLACK, BLACK, 1),
    ("plate", WHITE, WHITE, 1),
    ("text", BLACK, BLACK, 1),
]

DEF_ORIENT = {
    "N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135,
}
ORIENT_NAME = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def fail(message):
    sys.exit(f"floorplan_picture: {message}")


def def_statements(path, section):
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []
    if not inside:
        fail(f"{path} has no {section} section")
    fail(f"{path} ends inside its {section} section")


def def_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path} gives no distance units")


def def_die(path, units):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return db.DBox(*(int(value) / units for value in match.groups()))
    fail(f"{path} has no rectangular DIEAREA")


def placement(orient, x, y, width, height):
    shape = db.DTrans(DEF_ORIENT[orient]) * db.DBox(0, 0, width, height)
    return db.DTrans(db.DVector(x - shape.left, y - shape.bottom)) * db.DTrans(DEF_ORIENT[orient])


def def_components(path, units, masters):
    found = []
    pattern = re.compile(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    for statement in def_statements(path, "COMPONENTS"):
        match = pattern.match(statement)
        if match and (masters is None or match.group(2) in masters):
            name, master, x, y, orient = match.groups()
            found.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return found


def def_pins(path, units):
    pins = []
    pattern = re.compile(r"- (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")
    for statement in def_statements(path, "PINS"):
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        match = pattern.match(statement)
        if not match:
            fail(f"{path}: cannot read the pin statement '{statement[:80]}'")
        pins.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units))
    return pins


def def_wires(path, units, layers):
    segment = re.compile(r"(?:ROUTED|NEW) (M\d+) (?:\d+ )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)")
    wires = []
    for statement in def_statements(path, "NETS"):
        for layer, x1, y1, x2, y2 in segment.findall(statement):
            if layer not in layers:
                continue
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            wires.append((x1 / units, y1 / units, x2 / units, y2 / units))
    return wires


def lef_macros(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\n.*?^  SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def lef_pin_edges(path, height):
    with open(path) as handle:
        text = handle.read()
    edges = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        rect = re.search(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", body)
        if rect is None:
            fail(f"{path}: pin {name} has no shape")
        left, bottom, right, top = (float(value) for value in rect.groups())
        for label, prefixes, _ in SLICE_PIN_GROUPS:
            if name.startswith(prefixes):
                low, high = edges.get(label, (left, right))
                edges[label] = (min(low, left), max(high, right))
                if bottom > 0.5 and top < height - 0.5:
                    fail(f"{path}: pin {name} is not on the south or north edge")
    for label, _, _ in SLICE_PIN_GROUPS:
        if label not in edges:
            fail(f"{path} has no {label} pins")
    return edges


def read_plan(path):
    with open(path) as handle:
        text = handle.read()
    plan = {}
    for name in ("plan_die", "plan_slices", "plan_rooms", "plan_pin_regions"):
        start = text.find(f"set {name} {{")
        if start < 0:
            fail(f"{path} does not set {name}")
        depth = 0
        for end in range(text.index("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        if depth != 0:
            fail(f"{path}: the braces of {name} do not close")
        plan[name] = text[text.index("{", start) + 1:end]
    die = db.DBox(*(float(value) for value in plan["plan_die"].split()))
    rooms = {}
    for name, *corners in re.findall(r"\{(\S+) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)\}", plan["plan_rooms"]):
        rooms[name] = db.DBox(*(float(value) for value in corners))
    slices = {}
    for index, x, y, orient in re.findall(r"\{(\d+) ([\d.]+) ([\d.]+) (\S+)\}", plan["plan_slices"]):
        slices[int(index)] = (float(x), float(y), orient)
    for room in ("hub", "south_channel", "spine", "north_channel"):
        if room not in rooms:
            fail(f"{path} has no room {room}")
    regions = {}
    for patterns, edge, low, high in re.findall(r"\{\{([^}]*)\} (\w+) ([\d.]+) ([\d.]+)\}", plan["plan_pin_regions"]):
        prefixes = tuple(pattern.rstrip("*") for pattern in patterns.split())
        group = next((entry[0] for entry in PIN_GROUPS if set(entry[1]) == set(prefixes)), None)
        if group is None:
            fail(f"{path}: the pin region {patterns} matches no pin group")
        regions[(group, edge)] = (float(low), float(high))
    return die, rooms, slices, regions


def file_note(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return f"{os.path.relpath(path)} ({stamp:%Y-%m-%d %H:%M} UTC, sha256 {digest.hexdigest()[:12]})"


def add_png_text(path, entries):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        fail(f"{path} is not a PNG file")
    end_of_header = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    chunks = b""
    for key, value in entries:
        body = key.encode("latin-1") + b"\0" + value.encode("latin-1")
        chunks += struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(path, "wb") as handle:
        handle.write(data[:end_of_header] + chunks + data[end_of_header:])


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.cell = self.layout.create_cell("floorplan")
        self.layers = {}
        for number, (name, _, _, _) in enumerate(STYLES, start=1):
            self.layers[name] = self.layout.layer(number, 0, name)
        self.font = db.TextGenerator.default_generator()
        self.labels = []

    def box(self, layer, box):
        self.cell.shapes(self.layers[layer]).insert(box)

    def line(self, layer, points, width):
        path = db.DPath([db.DPoint(x, y) for x, y in points], width)
        self.cell.shapes(self.layers[layer]).insert(path.polygon())

    def arrow_head(self, layer, tip, direction, size):
        x, y = tip
        dx, dy = direction
        points = [(x, y), (x - dx * size - dy * size * 0.6, y - dy * size - dx * size * 0.6),
                  (x - dx * size + dy * size * 0.6, y - dy * size + dx * size * 0.6)]
        self.cell.shapes(self.layers[layer]).insert(db.DPolygon([db.DPoint(px, py) for px, py in points]))

    def text_size(self, text, height):
        magnification = height / 0.7
        return len(text) * 0.6 * magnification, height

    def text(self, text, x, y, height, align="left", plate=0.0, rotate=False):
        # Draw labels as polygons, so that their size is set in microns and not by the viewer's font
        magnification = height / 0.7
        region = self.font.text(text, DBU, magnification, False, 0.03 * magnification)
        width = region.bbox().width() * DBU
        shift = {"left": 0.0, "centre": -width / 2, "right": -width}[align]
        transform = db.DCplxTrans(1.0, 90.0 if rotate else 0.0, False, x, y) * db.DCplxTrans(db.DVector(shift, 0))
        placed = region.transformed(transform.to_itrans(DBU))
        bounds = placed.bbox()
        bounds = db.DBox(bounds.left * DBU, bounds.bottom * DBU, bounds.right * DBU, bounds.top * DBU)
        if plate > 0:
            self.box("plate", bounds.enlarged(plate, plate))
        self.cell.shapes(self.layers["text"]).insert(placed)
        return bounds

    def free_label(self, text, x, y, height, align, move="up", rotate=False):
        # Move a margin label up, or right past the labels already placed in its row
        width, _ = self.text_size(text, height)
        if rotate:
            wanted = db.DBox(x - height - 1, y - width / 2 - 2, x + 1, y + width / 2 + 2)
            if any(wanted.overlaps(taken) for taken in self.labels):
                fail(f"no room for the label {text}")
            self.labels.append(wanted)
            return self.text(text, x, y, height, "centre", rotate=True)
        left = {"left": x, "centre": x - width / 2, "right": x - width}[align]
        for _ in range(6):
            wanted = db.DBox(left - 2, y - 1, left + width + 2, y + height + 1)
            blocking = [taken for taken in self.labels if wanted.overlaps(taken)]
            if not blocking:
                self.labels.append(wanted)
                return self.text(text, left, y, height)
            if move == "right":
                left = max(taken.right for taken in blocking) + 2 * height
            else:
                y += height + 4
        fail(f"no room for the label {text}")

    def render(self, path, view_box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, (name, fill, frame, frame_width) in enumerate(STYLES, start=1):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.name = name
            properties.frame_color = frame
            properties.width = frame_width
            if fill is None:
                properties.dither_pattern = 1
            else:
                properties.fill_color = fill
                properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = int(round(width * view_box.height() / view_box.width()))
        view.zoom_box(view_box)
        view.save_image_with_options(path, width, height, 0, 3, 0, view_box, False)
        return height


def main():
    parser = argparse.ArgumentParser(description="Draw the top's floorplan, buses and pin groups to a PNG.")
    parser.add_argument("--top-def", required=True, help="routed top DEF")
    parser.add_argument("--plan", required=True, help="Tcl plan file from the floorplan generator")
    parser.add_argument("--slice-lef", required=True, help="slice abstract, for its outline and pin edge")
    parser.add_argument("--slice-def", required=True, help="slice DEF, for its SRAM places")
    parser.add_argument("--macro-lef-dir", required=True, help="folder with one LEF for each SRAM, named after it")
    parser.add_argument("--wires", action="store_true", help="draw the routed M6 and M7 wires faintly")
    parser.add_argument("--width", type=int, default=1280, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the plan
    die, rooms, plan_slices, pin_regions = read_plan(args.plan)
    print(f"floorplan_picture: plan {args.plan}: die {die.width():.3f} x {die.height():.3f} um, "
          f"{len(rooms)} rooms, {len(plan_slices)} slices", flush=True)

    # Read the slice abstract and its SRAMs
    slice_size = lef_macros([args.slice_lef]).get("pdcp_slice")
    if slice_size is None:
        fail(f"{args.slice_lef} has no macro pdcp_slice")
    pin_edges = lef_pin_edges(args.slice_lef, slice_size[1])
    slice_units = def_units(args.slice_def)
    components = def_components(args.slice_def, slice_units, None)
    masters = {master for _, master, _, _, _ in components}
    macro_sizes = lef_macros(os.path.join(args.macro_lef_dir, master + ".lef") for master in sorted(masters)
                             if os.path.isfile(os.path.join(args.macro_lef_dir, master + ".lef")))
    srams = [component for component in components if component[1] in macro_sizes]
    if not srams:
        fail(f"{args.slice_def} places no macro that has a LEF in {args.macro_lef_dir}")
    print(f"floorplan_picture: slice {slice_size[0]} x {slice_size[1]} um with {len(srams)} SRAMs", flush=True)

    # Read the routed top
    top_units = def_units(args.top_def)
    top_die = def_die(args.top_def, top_units)
    if abs(top_die.width() - die.width()) > 0.01 or abs(top_die.height() - die.height()) > 0.01:
        fail(f"{args.top_def} has a die of {top_die.width():.3f} x {top_die.height():.3f} um, "
             f"the plan {die.width():.3f} x {die.height():.3f} um")
    instances = def_components(args.top_def, top_units, {"pdcp_slice"})
    if len(instances) != len(plan_slices):
        fail(f"{args.top_def} places {len(instances)} slices, the plan {len(plan_slices)}")
    pins = def_pins(args.top_def, top_units)
    print(f"floorplan_picture: top {args.top_def}: {len(instances)} slices, {len(pins)} signal pins", flush=True)

    picture = Picture()
    spine = rooms["spine"]
    south = rooms["south_channel"]
    north = rooms["north_channel"]

    # Shade the rooms
    for name, box in rooms.items():
        if name.startswith("slice_"):
            continue
        picture.box("hub" if name == "hub" else "room", box)

    # Draw the routed wires
    if args.wires:
        wires = def_wires(args.top_def, top_units, {"M6", "M7"})
        for x1, y1, x2, y2 in wires:
            picture.line("wire", [(x1, y1), (x2, y2)], 0.2)
        print(f"floorplan_picture: {len(wires)} M6 and M7 segments", flush=True)

    # Draw each slice, its SRAMs and its pin edge
    slice_places = {}
    for name, _, x, y, orient in instances:
        match = re.search(r"\[(\d+)\]", name)
        if match is None:
            fail(f"slice instance {name} has no index")
        index = int(match.group(1))
        planned = plan_slices.get(index)
        if planned is None or abs(planned[0] - x) > 0.5 or abs(planned[1] - y) > 0.5 or planned[2] != ORIENT_NAME[orient]:
            fail(f"slice {index} stands at ({x}, {y}) {ORIENT_NAME[orient]} in {args.top_def}, "
                 f"the plan has {planned}, so the two come from different floorplans")
        transform = placement(orient, x, y, *slice_size)
        outline = transform * db.DBox(0, 0, *slice_size)
        slice_places[index] = (transform, outline, orient)
        picture.box("slice", outline)
        picture.box("outline", outline)
        for _, master, sram_x, sram_y, sram_orient in srams:
            size = macro_sizes[master]
            placed = transform * placement(sram_orient, sram_x, sram_y, *size) * db.DBox(0, 0, *size)
            picture.box("sram", placed)
            picture.box("outline", placed)
        for group, _, _ in SLICE_PIN_GROUPS:
            low, high = pin_edges[group]
            picture.box("slice_pins_" + group, transform * db.DBox(low, 0, high, 2.0))

    # Draw the ingress bus along the spine
    middle = spine.center().y
    ingress_x = [(place[0] * db.DPoint(sum(pin_edges["ingress"]) / 2, 0)).x for place in slice_places.values()]
    spine_end = max(ingress_x) + 12
    picture.line("bus_ingress", [(rooms["hub"].right, middle), (spine_end, middle)], 3.0)
    picture.arrow_head("bus_ingress", (spine_end + 6, middle), (1, 0), 8)
    for x in ingress_x:
        picture.line("bus_ingress", [(x, spine.bottom), (x, spine.top)], 2.0)

    # Draw each leg's side channel and its climbs. A leg climbs over the row between its channel and the
    # spine, and the pins of the other row reach it across the spine.
    for group, channel in (("leg_a", south), ("leg_b", north)):
        level = channel.center().y
        climbs = []
        for transform, outline, _ in slice_places.values():
            pin = transform * db.DPoint(sum(pin_edges[group]) / 2, 0)
            if (level - pin.y) * (outline.center().y - pin.y) > 0:
                climbs.append(pin.x)
                picture.line("bus_" + group, [(pin.x, level), (pin.x, pin.y)], 3.0)
        picture.line("bus_" + group, [(rooms["hub"].right, level), (max(climbs) + 1.5, level)], 3.0)

    # Sort the pins by group and edge
    groups = {}
    for name, x, y in pins:
        group = next((entry for entry in PIN_GROUPS if name.startswith(entry[1])), None)
        if group is None:
            fail(f"pin {name} belongs to no pin group")
        if x <= die.left + 0.5:
            edge = "west"
        elif x >= die.right - 0.5:
            edge = "east"
        elif y <= die.bottom + 0.5:
            edge = "south"
        elif y >= die.top - 0.5:
            edge = "north"
        else:
            fail(f"pin {name} at ({x}, {y}) is not on the die edge")
        groups.setdefault((group[0], edge), []).append(x if edge in ("south", "north") else y)

    # Draw each planned pin region as a thin line and the placed pins as a bar over it, at least 6 um long
    label_height = 14.0
    bar = 4.0
    for (group, edge), places in sorted(groups.items(), key=lambda item: (item[0][1], min(item[1]))):
        low, high = min(places), max(places)
        if (group, edge) not in pin_regions:
            fail(f"the {group} pins on the {edge} edge lie in no planned pin region")
        region_low, region_high = pin_regions[(group, edge)]
        shown_low, shown_high = min(low, (low + high) / 2 - 3), max(high, (low + high) / 2 + 3)
        centre = (region_low + region_high) / 2
        if edge == "west":
            picture.box("pin_" + group, db.DBox(die.left - 1 - bar, shown_low, die.left - 1, shown_high))
            picture.box("pin_" + group, db.DBox(die.left - 2.5, region_low, die.left - 1, region_high))
            width, _ = picture.text_size(group, label_height)
            if width < region_high - region_low:
                picture.free_label(group, die.left - 4 - bar, centre, label_height, "centre", rotate=True)
            else:
                picture.free_label(group, die.left - 1 - bar, die.bottom - 4 - bar - label_height, label_height,
                                   "left", "right")
        elif edge == "east":
            picture.box("pin_" + group, db.DBox(die.right + 1, shown_low, die.right + 1 + bar, shown_high))
            picture.box("pin_" + group, db.DBox(die.right + 1, region_low, die.right + 2.5, region_high))
            picture.free_label(group, die.right + 4 + bar, centre - label_height / 2, label_height, "left")
        elif edge == "north":
            picture.box("pin_" + group, db.DBox(shown_low, die.top + 1, shown_high, die.top + 1 + bar))
            picture.box("pin_" + group, db.DBox(region_low, die.top + 1, region_high, die.top + 2.5))
            picture.free_label(group, region_low, die.top + 4 + bar, label_height, "left")
        else:
            picture.box("pin_" + group, db.DBox(shown_low, die.bottom - 1 - bar, shown_high, die.bottom - 1))
            picture.box("pin_" + group, db.DBox(region_low, die.bottom - 2.5, region_high, die.bottom - 1))
            picture.free_label(group, centre, die.bottom - 4 - bar - label_height, label_height, "centre", "right")
        print(f"floorplan_picture: {len(places)} {group} pins on the {edge} edge from {low:.1f} to {high:.1f} um, "
              f"planned {region_low:.1f} to {region_high:.1f} um", flush=True)

    # Label the slices, the hub and the corridors
    for index, (_, outline, orient) in sorted(slice_places.items()):
        centre = outline.center()
        picture.text(f"SLICE {index}", centre.x, centre.y + 1, 20.0, "centre", plate=2.5)
        picture.text(ORIENT_NAME[orient], centre.x, centre.y - 2 - label_height, label_height, "centre", plate=2.5)
    hub = rooms["hub"]
    picture.text("HUB", hub.center().x, spine.top + 8, label_height, "centre")
    column_middle = (die.left + die.right) / 2
    picture.free_label("NORTH CHANNEL", column_middle, die.top + 4 + bar, label_height, "centre")
    picture.free_label("SOUTH CHANNEL", column_middle, die.bottom - 4 - bar - label_height, label_height, "centre",
                       "right")
    picture.free_label("SPINE", die.right + 4 + bar, middle - label_height / 2, label_height, "left")

    # Draw the legend and the scale bar
    lowest = min(taken.bottom for taken in picture.labels)
    scale = 100.0
    entries = [("HUB STRIP", "hub", 16), ("CHANNELS, SPINE, GAPS", "room", 16), ("SRAM", "sram", 16),
               ("INGRESS BUS", "bus_ingress", 16), ("LEG A BUSES", "bus_leg_a", 16), ("LEG B BUSES", "bus_leg_b", 16),
               (f"{scale:.0f} UM", "ink", scale)]
    rows = []
    right = max(taken.right for taken in picture.labels)
    for caption, layer, swatch in entries:
        width = swatch + 6 + picture.text_size(caption, label_height)[0]
        row = next((row for row in rows if row[1] + width <= right), None)
        if row is None:
            row = [lowest - 10 - label_height - len(rows) * (label_height + 8), die.left]
            rows.append(row)
        y, x = row
        if layer in ("hub", "room", "sram"):
            picture.box(layer, db.DBox(x, y, x + swatch, y + label_height))
            if layer == "sram":
                picture.box("outline", db.DBox(x, y, x + swatch, y + label_height))
        elif layer == "ink":
            picture.box("ink", db.DBox(x, y + 5, x + swatch, y + 8))
            picture.box("ink", db.DBox(x, y + 2, x + 1.5, y + 11))
            picture.box("ink", db.DBox(x + swatch - 1.5, y + 2, x + swatch, y + 11))
        else:
            picture.line(layer, [(x, y + label_height / 2), (x + swatch, y + label_height / 2)], 3.0)
        picture.labels.append(picture.text(caption, x + swatch + 6, y, label_height))
        row[1] = x + width + 20

    # Render and note the sources
    view_box = db.DBox(die.left, die.bottom, die.right, die.top)
    for taken in picture.labels:
        view_box += taken
    view_box = view_box.enlarged(4, 4)
    height = picture.render(args.out, view_box, args.width)
    add_png_text(args.out, [
        ("Title", "pdcp_top floorplan"),
        ("Software", "scripts/floorplan_picture.py"),
        ("Source", "; ".join(file_note(path) for path in (args.top_def, args.plan, args.slice_lef, args.slice_def))),
    ])
    print(f"floorplan_picture: wrote {args.out} ({args.width} x {height})", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
