#!/usr/bin/env -S openroad -exit -no_splash -python
# Floorplan and scan check

import argparse
import fnmatch
import os
import re
import sys
import traceback
from collections import defaultdict
from pathlib import Path

import odb

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SRAMS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256"]

START_UTILIZATION = 63.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_MAX_UM = 12.0
CHAIN_MAX_FLOPS = 2000
ROUTING_TOP = {"slice": "M6", "top": "M7"}
SUPPLY_LAYERS = {"slice": {"M6"}, "top": {"M8", "M9"}}

# The SRAM pins need room for their hold buffers, so the strip in front of a
# pin edge must stay clear of other macros and of the core's edge.
PIN_CHANNEL_UM = 5.0

# SRAMs line the far edge of the slice, leaving the band along the spine to logic.
FAR_EDGE_UM = 5.0

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
FOLLOWED = re.compile(r"^(BUF|INV|HB|DLL|DHL)")


class Checker:
    """Items and their verdicts. A failed item whose key (floorplan-DESIGN:ITEM,
    spaces as underscores) matches a row of the pending list is a listed miss:
    it is printed as failed, with the row, and does not fail the check."""

    def __init__(self, design="", rows=()):
        self.passed = 0
        self.failed = 0
        self.listed = 0
        self.design = design
        self.rows = list(rows)
        self.used = set()

    def row_for(self, name):
        key = f"floorplan-{self.design}:{name.replace(' ', '_')}"
        for pattern, reason in self.rows:
            if fnmatch.fnmatchcase(key, pattern):
                self.used.add(pattern)
                return pattern, reason
        return None

    def item(self, name, ok, detail=""):
        mark = "ok  " if ok else "FAIL"
        row = None if ok else self.row_for(name)
        listed = f" (pending as {row[0]}: {row[1]})" if row else ""
        print(f"  {mark} {name}" + (f": {detail}" if detail else "") + listed, flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            if row:
                self.listed += 1

    def group(self, title):
        print(f"{title}", flush=True)


def read_pending(path):
    """Rows of the pending list: a key pattern, then the reason."""
    rows = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        rows.append((fields[0], fields[1] if len(fields) > 1 else ""))
    return rows


def read_config(paths):
    """Assignments of the flow's make files, in order and without make's expansion."""
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*?)\s*$", line)
            if match and not (match[2] == "?=" and match[1] in settings):
                settings[match[1]] = match[3]
    return settings


def load(def_path, extra_lefs):
    database = odb.dbDatabase.create()
    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [PLATFORM / "lef" / f"{name}.lef" for name in SRAMS]
    lefs += [Path(lef) for lef in extra_lefs]
    for lef in lefs:
        odb.read_lef(database, str(lef))
    if not Path(def_path).is_file():
        raise FileNotFoundError(f"no DEF at {def_path}")
    odb.read_def(database.getTech(), str(def_path))
    if database.getChip() is None:
        raise ValueError(f"{def_path} could not be read")
    block = database.getChip().getBlock()
    return database, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


class Box:
    """A rectangle in database units."""

    def __init__(self, x_min, y_min, x_max, y_max):
        self.corners = (x_min, y_min, x_max, y_max)

    @classmethod
    def of(cls, shape):
        return cls(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

    def xMin(self):
        return self.corners[0]

    def yMin(self):
        return self.corners[1]

    def xMax(self):
        return self.corners[2]

    def yMax(self):
        return self.corners[3]

    def dx(self):
        return self.xMax() - self.xMin()

    def dy(self):
        return self.yMax() - self.yMin()

    def yCenter(self):
        return (self.yMin() + self.yMax()) / 2

    def overlap(self, other):
        width = min(self.xMax(), other.xMax()) - max(self.xMin(), other.xMin())
        height = min(self.yMax(), other.yMax()) - max(self.yMin(), other.yMin())
        return width * height if width > 0 and height > 0 else 0

    def contains(self, other):
        return (self.xMin() <= other.xMin() and self.yMin() <= other.yMin()
                and other.xMax() <= self.xMax() and other.yMax() <= self.yMax())


def die_box(block):
    return Box.of(block.getDieArea())


def core_box(block):
    rows = [Box.of(row.getBBox()) for row in block.getRows()]
    if not rows:
        return die_box(block)
    return Box(min(row.xMin() for row in rows), min(row.yMin() for row in rows),
               max(row.xMax() for row in rows), max(row.yMax() for row in rows))


def outline(thing):
    return Box.of(thing.getBBox())


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def is_supply(net):
    return net is not None and net.getSigType() in ("POWER", "GROUND")


def area(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


# Utilization

def check_utilization(check, block, settings):
    check.group("utilization")
    setting = settings.get("CORE_UTILIZATION")
    if setting is not None:
        check.item("CORE_UTILIZATION", float(setting) == START_UTILIZATION, f"{setting}% (start at {START_UTILIZATION:g}%)")
    core = core_box(block)
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        # Count as the specification sizes the slice: cells and macros, no taps
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP") \
                or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    percent = 100.0 * used / area(block, core)
    low, high = START_UTILIZATION - UTILIZATION_TOLERANCE, START_UTILIZATION + UTILIZATION_TOLERANCE
    check.item("placed utilization", low <= percent <= high, f"{percent:.1f}% of the core (cells and macros), {low:g} to {high:g}")


# Keep-outs

def halo_of(block, inst, settings):
    halo = inst.getHalo()
    if halo is not None:
        return [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()]
    words = settings.get("MACRO_PLACE_HALO", "0 0").split()
    x, y = (float(words[0]), float(words[-1])) if words else (0.0, 0.0)
    units = block.getDbUnitsPerMicron()
    return [int(x * units), int(y * units), int(x * units), int(y * units)]


def check_keepouts(check, block, settings):
    check.group("keep-outs")
    zones = []
    for inst in macros(block):
        box = outline(inst)
        left, bottom, right, top = halo_of(block, inst, settings)
        zones.append((inst.getName(), Box(box.xMin() - left, box.yMin() - bottom, box.xMax() + right, box.yMax() + top)))
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            zones.append(("placement blockage", outline(blockage)))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        # Row-end and tap cells close the rows that stop at the halo's edge
        if inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
            continue
        box = outline(inst)
        for name, zone in zones:
            if box.overlap(zone) > 0:
                intruders.append(f"{inst.getName()} in {name}")
    check.item("cells outside macro halos and blockages", not intruders, ", ".join(intruders[:5]))
    overlapping = []
    placed = macros(block)
    for index, one in enumerate(placed):
        for other in placed[index + 1:]:
            if outline(one).overlap(outline(other)) > 0:
                overlapping.append(f"{one.getName()} and {other.getName()}")
    check.item("macros apart", not overlapping, ", ".join(overlapping[:5]))


# Pins

def pin_boxes(term):
    for pin in term.getBPins():
        for box in pin.getBoxes():
            yield box


def edge_of(block, box):
    die = die_box(block)
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def signal_terms(block):
    return [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]


def check_slice_pins(check, block):
    check.group("pins")
    terms = signal_terms(block)
    check.item("signal pins", bool(terms), f"{len(terms)} placed")
    astray = []
    for term in terms:
        boxes = list(pin_boxes(term))
        if not boxes:
            astray.append(f"{term.getName()} unplaced")
        for box in boxes:
            side, layer = edge_of(block, box), box.getTechLayer().getName()
            if side != "south" or layer != "M5":
                astray.append(f"{term.getName()} on the {side} edge on {layer}")
    check.item("every pin on the spine (south) edge on M5", not astray, ", ".join(astray[:5]))


def top_pin_rule(block, name, box):
    """Whether a top pin lies where its group belongs, and where that is."""
    die = die_box(block)
    side = edge_of(block, box)
    center_x = (box.xMin() + box.xMax()) / 2
    center_y = (box.yMin() + box.yMax()) / 2
    corner = min(die.dx(), die.dy()) / 4
    if name.startswith(("pdcp_", "lega_", "axil_")):
        return side == "west", "west edge"
    if name.startswith("legb_"):
        return side == "north" and center_x <= die.xMin() + die.dx() / 3, "north edge, west third"
    if name.startswith(("clk_", "rst_")):
        near_south = side == "south" and center_x >= die.xMax() - corner
        near_east = side == "east" and center_y <= die.yMin() + corner
        return near_south or near_east, "southeast corner"
    if name.startswith("scan_"):
        return side == "south" and center_x >= die.xMin() + 2 * die.dx() / 3, "south edge, east third"
    return False, "a known group"


def check_top_pins(check, block):
    check.group("pins")
    groups = defaultdict(list)
    for term in signal_terms(block):
        name = term.getName()
        boxes = list(pin_boxes(term))
        if not boxes:
            groups[name.split("_")[0]].append(f"{name} unplaced")
        for box in boxes:
            ok, place = top_pin_rule(block, name, box)
            groups[name.split("_")[0]].append("" if ok else f"{name} on the {edge_of(block, box)} edge, not the {place}")
    for prefix in ["pdcp", "lega", "legb", "axil", "clk", "rst", "scan"]:
        found = groups.pop(prefix, [])
        misses = [miss for miss in found if miss]
        check.item(f"{prefix}_* pins", bool(found) and not misses, ", ".join(misses[:4]) or f"{len(found)} on their edge")
    for prefix, found in sorted(groups.items()):
        check.item(f"{prefix}* pins", False, "in no pin group")


# Macro places and orientation

def pin_side(inst):
    """The side of the placed macro where its signal pins are."""
    box = outline(inst)
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        xs.append((pin.xMin() + pin.xMax()) / 2)
        ys.append((pin.yMin() + pin.yMax()) / 2)
    if not xs:
        return None
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    gaps = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
    return min(gaps, key=gaps.get)


def strip_before(block, box, side, width):
    units = block.getDbUnitsPerMicron()
    reach = int(width * units)
    if side == "west":
        return Box(box.xMin() - reach, box.yMin(), box.xMin(), box.yMax())
    if side == "east":
        return Box(box.xMax(), box.yMin(), box.xMax() + reach, box.yMax())
    if side == "south":
        return Box(box.xMin(), box.yMin() - reach, box.xMax(), box.yMin())
    return Box(box.xMin(), box.yMax(), box.xMax(), box.yMax() + reach)


def stack_gap(block, inst, srams, core):
    """The gap above an SRAM to the core's north edge, or to the SRAM stacked over it."""
    box = outline(inst)
    above = [outline(other).yMin() for other in srams if other is not inst
             and outline(other).yMin() >= box.yMax()
             and min(outline(other).xMax(), box.xMax()) > max(outline(other).xMin(), box.xMin())]
    return min(above, default=core.yMax()) - box.yMax()


def check_slice_macros(check, block):
    check.group("SRAM places")
    srams = [inst for inst in macros(block) if inst.getMaster().getName() in SRAMS]
    others = [inst.getName() for inst in macros(block) if inst not in srams]
    check.item("macros are SRAMs", bool(srams) and not others, ", ".join(others) or f"{len(srams)} SRAMs")
    core = core_box(block)
    for inst in srams:
        name, box = inst.getName(), outline(inst)
        orient = inst.getOrient()
        check.item(f"{name} orientation", orient in ("R0", "MY", "MX", "R180"), f"{orient} (never turned by 90 degrees)")
        far = microns(block, stack_gap(block, inst, srams, core))
        check.item(f"{name} on the far edge", far <= FAR_EDGE_UM, f"{far:.2f} um below the core's north edge or the SRAM above it")
        side = pin_side(inst)
        strip = strip_before(block, box, side, PIN_CHANNEL_UM)
        blocked = [other.getName() for other in macros(block) if other is not inst and outline(other).overlap(strip) > 0]
        inside = core.contains(strip)
        detail = f"pins on the {side} side"
        if blocked:
            detail += ", facing " + ", ".join(blocked)
        if not inside:
            detail += ", facing the core's edge"
        check.item(f"{name} pins face a channel", side is not None and inside and not blocked, detail)


def check_top_macros(check, block):
    check.group("slice places")
    slices = [inst for inst in macros(block) if inst.getMaster().getName() == "pdcp_slice"]
    others = [inst.getName() for inst in macros(block) if inst not in slices]
    check.item("macros are slices", bool(slices) and not others, ", ".join(others) or f"{len(slices)} slices")
    if not slices:
        return slices
    die = die_box(block)
    middle = (die.yMin() + die.yMax()) / 2
    top_row = sorted((inst for inst in slices if outline(inst).yCenter() > middle), key=lambda inst: outline(inst).xMin())
    bottom_row = sorted((inst for inst in slices if outline(inst).yCenter() <= middle), key=lambda inst: outline(inst).xMin())
    for inst in top_row:
        check.item(f"{inst.getName()} orientation", inst.getOrient() in ("R0", "MY"), f"{inst.getOrient()} in the top row (pins south, to the spine)")
    for inst in bottom_row:
        check.item(f"{inst.getName()} orientation", inst.getOrient() in ("MX", "R180"), f"{inst.getOrient()} in the bottom row (pins north, to the spine)")

    check.group("channels")
    if not top_row or not bottom_row:
        check.item("two rows of slices", False, f"{len(top_row)} above and {len(bottom_row)} below the middle")
        return slices
    widths = {
        "north channel": die.yMax() - max(outline(inst).yMax() for inst in top_row),
        "spine": min(outline(inst).yMin() for inst in top_row) - max(outline(inst).yMax() for inst in bottom_row),
        "south channel": min(outline(inst).yMin() for inst in bottom_row) - die.yMin(),
    }
    for label, row in (("top", top_row), ("bottom", bottom_row)):
        for west, east in zip(row, row[1:]):
            widths[f"{label} row gap {west.getName()} to {east.getName()}"] = outline(east).xMin() - outline(west).xMax()
        widths[f"{label} row east end"] = die.xMax() - outline(row[-1]).xMax()
    for label, width in widths.items():
        value = microns(block, width)
        check.item(label, 0 <= value <= CHANNEL_MAX_UM, f"{value:.2f} um (at most {CHANNEL_MAX_UM:g})")
    return slices


# Scan chains

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    return None


CLOCK_ROOTS = {}


def clock_root(net, seen=None):
    """The port that clocks this net, traced back through buffers and clock gates."""
    seen = seen or set()
    if net is None or net.getName() in seen:
        return None
    name = net.getName()
    if name not in CLOCK_ROOTS:
        seen.add(name)
        source = driver_of(net)
        root = None
        if isinstance(source, odb.dbBTerm):
            root = source.getName()
        elif source is not None:
            inputs = [iterm for iterm in source.getInst().getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
            chosen = [iterm for iterm in inputs if iterm.getMTerm().getName() == "CLK"] or inputs[:1]
            root = clock_root(chosen[0].getNet(), seen) if chosen else None
        CLOCK_ROOTS[name] = root
    return CLOCK_ROOTS[name]


def flop_output(inst):
    for name in ("QN", "Q"):
        iterm = inst.findITerm(name)
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def next_links(net, seen):
    """The scan inputs, slice scan ports and scan outputs that a chain net reaches."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if pin == "SI":
            found.append(("flop", inst))
        elif master == "pdcp_slice" and pin.startswith("scan_in"):
            found.append(("slice", iterm))
        elif FOLLOWED.match(master) and pin not in ("CLK",) and inst.getName() not in seen:
            seen.add(inst.getName())
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    found += next_links(out.getNet(), seen)
    for term in net.getBTerms():
        if term.getIoType() == "OUTPUT" and term.getName().startswith("scan_out"):
            found.append(("out", term))
    return found


def trace_chain(block, start):
    """(flops, slices, scan_out name, problem) of the chain from one scan input."""
    flops, slices, net, seen = [], [], start.getNet(), set()
    while net is not None:
        links = next_links(net, seen)
        if len(links) != 1:
            names = [link[1].getName() for link in links]
            return flops, slices, None, f"branches to {names}" if links else f"stops at net {net.getName()}"
        kind, thing = links[0]
        if kind == "out":
            return flops, slices, thing.getName(), None
        if kind == "flop":
            if thing.getName() in seen:
                return flops, slices, None, f"loops at {thing.getName()}"
            seen.add(thing.getName())
            flops.append(thing)
            net = flop_output(thing)
        else:
            bit = re.search(r"\[(\d+)\]", thing.getMTerm().getName())
            outlet = thing.getInst().findITerm(f"scan_out[{bit[1]}]" if bit else "scan_out")
            slices.append(thing.getInst())
            net = outlet.getNet() if outlet is not None else None
    return flops, slices, None, "ends inside a cell"


def bit_index(name):
    """The last index in a name, such as 3 in scan_in[3]; DEF may escape the brackets."""
    found = re.findall(r"\[(\d+)\\?\]", name)
    return int(found[-1]) if found else 0


def first_index(name):
    found = re.search(r"\[(\d+)\\?\]", name)
    return int(found[1]) if found else None


def check_chains(check, block, level, slices):
    check.group("scan chains")
    inputs = sorted((term for term in block.getBTerms() if term.getName().startswith("scan_in")), key=lambda term: bit_index(term.getName()))
    wanted = 4 if level == "slice" else 4 * len(slices) + 4
    check.item("chain count", len(inputs) == wanted, f"{len(inputs)} scan inputs, {wanted} wanted")
    on_chain = set()
    slice_number = {inst.getName(): first_index(inst.getName()) for inst in slices}
    for term in inputs:
        chain = bit_index(term.getName())
        flops, passed, outlet, problem = trace_chain(block, term)
        on_chain.update(inst.getName() for inst in flops)
        label = f"chain {chain}"
        if problem:
            check.item(label, False, problem)
            continue
        roots = {clock_root(inst.findITerm("CLK").getNet()) for inst in flops}
        roots |= {clock_root(inst.findITerm("clk_core").getNet()) for inst in passed}
        detail = f"{len(flops)} flops, {len(passed)} slices, clocks {sorted(map(str, roots))}, out at {outlet}"
        ok = outlet == f"scan_out[{chain}]" and len(flops) <= CHAIN_MAX_FLOPS and len(roots) == 1 and None not in roots
        ok = ok and (flops or passed)
        synchronizers = [inst.getName() for inst in flops if "reset_sync" in inst.getName()]
        if synchronizers:
            ok = False
            ending = " and ends on one" if synchronizers[-1] == flops[-1].getName() else ""
            detail += f"; holds synchronizer stages {synchronizers[:2]}{ending}"
        if level == "top" and chain < 4 * len(slices):
            owner = [slice_number.get(inst.getName()) for inst in passed]
            ok = ok and owner == [chain // 4] and not flops
            detail += f"; through slice {owner}"
        elif level == "top":
            wanted_clock = "clk_axil" if chain == len(inputs) - 1 else "clk_core"
            ok = ok and not passed and roots == {wanted_clock}
        check.item(label, bool(ok), detail)
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain and "reset_sync" not in inst.getName()]
    check.item("every flop but the synchronizers on a chain", bool(flops) and not missing, ", ".join(missing[:5]) or f"{len(on_chain)} flops on chains")


# Barred cells

# The platform's list also names the scan flops and clock gates, which the
# scan swap and the clock gate wrappers place on purpose; it bars them from
# repair only. Cells without a signal pin (fill) carry no logic.
PLACED_ON_PURPOSE = ["SDF*", "ICG*"]


def check_barred(check, block, settings):
    check.group("barred cells")
    patterns = settings.get("DONT_USE_CELLS", "").split()
    check.item("DONT_USE_CELLS set", bool(patterns), " ".join(patterns))
    barred = defaultdict(int)
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in PLACED_ON_PURPOSE):
            continue
        if not any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms()):
            continue
        barred[name] += 1
    listed = ", ".join(f"{count} {name}" for name, count in sorted(barred.items()))
    check.item("no cell of the dont-use list", not barred, listed or f"{len(block.getInsts())} instances read")


# Routing layers

def layer_number(name):
    found = re.match(r"^M(\d+)$", name or "")
    return int(found[1]) if found else 0


def check_layers(check, block, level, settings):
    check.group("routing layers")
    top = ROUTING_TOP[level]
    setting = settings.get("MAX_ROUTING_LAYER")
    check.item("MAX_ROUTING_LAYER", setting == top, f"{setting} (signals on M1 to {top})")
    lowest = settings.get("MIN_ROUTING_LAYER", "M2")
    check.item("MIN_ROUTING_LAYER", 1 <= layer_number(lowest) <= layer_number(top), lowest)
    high = []
    for term in signal_terms(block):
        for box in pin_boxes(term):
            if layer_number(box.getTechLayer().getName()) > layer_number(top):
                high.append(f"pin {term.getName()} on {box.getTechLayer().getName()}")
    for net in block.getNets():
        if is_supply(net) or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer_number(layer.getName()) > layer_number(top):
                high.append(f"net {net.getName()} on {layer.getName()}")
                break
    check.item(f"no signal above {top}", not high, ", ".join(high[:5]))
    for net in block.getNets():
        if not is_supply(net):
            continue
        layers = {box.getTechLayer().getName() for wire in net.getSWires() for box in wire.getWires() if box.getTechLayer() is not None}
        wanted = SUPPLY_LAYERS[level]
        highest = max(map(layer_number, layers), default=0)
        allowed = max(map(layer_number, wanted))
        check.item(f"{net.getName()} grid", wanted <= layers and highest <= allowed,
                   f"on {', '.join(sorted(layers, key=layer_number)) or 'no layer'}; {' and '.join(sorted(wanted))} wanted, nothing above M{allowed}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF, from global placement onwards")
    parser.add_argument("--config", action="append", required=True, help="the level's flow config.mk, and the floorplan's settings if apart")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as the slice's abstract at the top")
    parser.add_argument("--cells-only", action="store_true", help="check the barred cells alone, as on a routed DEF")
    parser.add_argument("--pending", default=str(Path(__file__).resolve().parents[1] / "signoff" / "pending"),
                        help="list of known misses; rows keyed floorplan-DESIGN:ITEM are this check's")
    args = parser.parse_args()

    print(f"check_floorplan: {args.level} {args.def_path} with {' '.join(args.config)}", flush=True)
    if not Path(args.pending).is_file():
        print(f"check_floorplan: cannot run: no pending list {args.pending}", flush=True)
        sys.exit(1)
    check = Checker(f"pdcp_{args.level}", read_pending(args.pending))
    try:
        settings = read_config(args.config)
        database, block = load(args.def_path, args.lef)
        check_barred(check, block, settings)
        if args.cells_only:
            pass
        elif args.level == "slice":
            check_utilization(check, block, settings)
            check_keepouts(check, block, settings)
            check_slice_pins(check, block)
            check_slice_macros(check, block)
            slices = []
        else:
            check_keepouts(check, block, settings)
            check_top_pins(check, block)
            slices = check_top_macros(check, block)
        if not args.cells_only:
            check_chains(check, block, args.level, slices)
            check_layers(check, block, args.level, settings)
    except Exception as error:
        traceback.print_exc()
        check.item("check ran", False, f"{type(error).__name__}: {error}")
    for pattern, reason in check.rows:
        if pattern.startswith(f"floorplan-{check.design}:") and pattern not in check.used:
            print(f"check_floorplan: note: pending row {pattern} covers nothing that failed", flush=True)
    unlisted = check.failed - check.listed
    print(f"check_floorplan: {check.passed} passed, {check.failed} failed"
          + (f", {check.listed} of them listed in {args.pending}" if check.listed else ""), flush=True)
    sys.exit(1 if unlisted or not check.passed else 0)


if __name__ == "__main__":
    main()
