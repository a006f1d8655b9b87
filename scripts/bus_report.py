#!/usr/bin/env python3
"""Long buses of the routed top"""

import argparse
import fnmatch
import glob
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"

# Buses by the slice pins that they reach
BUSES = [
    ("spine", "ingress spine", ["ing_*", "tick_advance", "tick_now*", "frame*"]),
    ("a_commands", "leg A commands and polls", ["a_cmd_*", "a_poll_*"]),
    ("a_acks", "leg A acknowledgments", ["a_ack_*"]),
    ("a_westbound", "leg A westbound", ["a_out_*", "a_rep_*"]),
    ("b_commands", "leg B commands and polls", ["b_cmd_*", "b_poll_*"]),
    ("b_acks", "leg B acknowledgments", ["b_ack_*"]),
    ("b_westbound", "leg B westbound", ["b_out_*", "b_rep_*"]),
    ("resets_scan", "reset and scan", ["rst_core", "scan_en", "scan_in*", "scan_out*"]),
    ("clock", "core clock", ["clk_core"]),
]

# Buses without a data path to time
UNTIMED = {"clock"}

SLICE_MASTER = "pdcp_slice"
STATION = re.compile(r"g_column\[(\d+)\]\.u_(east|west)_([ab])")
REPEATER_PREFIXES = ("BUF", "INV", "HB", "CKINV", "CKBUF")
REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
SCAN_PINS = {"SI", "SE"}


class DefError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def base_master(master):
    return master.split("_ASAP7")[0]


def is_repeater(master):
    return base_master(master).startswith(REPEATER_PREFIXES)


def is_register(master):
    return base_master(master).startswith(REGISTER_PREFIXES)


# ----------------------------------------------------------------------
# LEF

def read_lef(paths):
    directions = {}
    slice_pins = {}
    slice_size = None
    vias = set()
    for path in paths:
        macro = pin = None
        in_port = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) > 1 and macro is None:
                    vias.add(words[1])
                elif words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    in_port = False
                elif words[0] == "DIRECTION" and pin is not None:
                    directions[macro][pin] = words[1]
                elif words[0] == "SIZE" and macro == SLICE_MASTER:
                    slice_size = (float(words[1]), float(words[3]))
                elif words[0] == "PORT":
                    in_port = True
                elif words[0] == "RECT" and in_port and macro == SLICE_MASTER and pin not in slice_pins:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    slice_pins[pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                    in_port = False
    if SLICE_MASTER not in directions:
        raise DefError(f"no MACRO {SLICE_MASTER} in the LEF files")
    if slice_size is None:
        raise DefError(f"no SIZE for {SLICE_MASTER}")
    return directions, slice_pins, slice_size, vias


# ----------------------------------------------------------------------
# DEF

def def_tokens(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if "#" in line:
                line = line.split("#", 1)[0]
            for token in line.split():
                yield number, token


def read_def(path, known_vias):
    units = None
    components = {}
    ports = {}
    nets = {}
    vias = set(known_vias)
    tokens = def_tokens(path)
    section = None

    def take():
        try:
            return next(tokens)
        except StopIteration:
            raise DefError(f"{path}: ends inside section {section}")

    def until_semicolon():
        while take()[1] != ";":
            pass

    for number, token in tokens:
        if section is None:
            if token == "UNITS":
                take()
                take()
                units = int(take()[1])
                until_semicolon()
            elif token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                section = token
                until_semicolon()
            elif token in SKIPPED_SECTIONS:
                while True:
                    if take()[1] == "END" and take()[1] == token:
                        break
            elif token == "END":
                take()
            elif token.isupper():
                until_semicolon()
            else:
                raise DefError(f"{path}:{number}: unparsed token {token!r}")
            continue

        if token == "END":
            name = take()[1]
            if name != section:
                raise DefError(f"{path}:{number}: END {name} inside {section}")
            section = None
            continue
        if token != "-":
            raise DefError(f"{path}:{number}: unparsed token {token!r} in {section}")

        if section == "VIAS":
            vias.add(take()[1])
            until_semicolon()
        elif section == "COMPONENTS":
            name = clean(take()[1])
            master = take()[1]
            place = None
            while True:
                line, word = take()
                if word == ";":
                    break
                if word in ("PLACED", "FIXED", "COVER"):
                    take()
                    x = int(take()[1])
                    y = int(take()[1])
                    take()
                    place = (x, y, take()[1])
            if place is None:
                raise DefError(f"{path}:{number}: component {name} is not placed")
            components[name] = (master, *place)
        elif section == "PINS":
            name = clean(take()[1])
            record = {"net": None, "direction": None, "at": None}
            while True:
                line, word = take()
                if word == ";":
                    break
                if word == "NET":
                    record["net"] = clean(take()[1])
                elif word == "DIRECTION":
                    record["direction"] = take()[1]
                elif word in ("PLACED", "FIXED", "COVER"):
                    take()
                    record["at"] = (int(take()[1]), int(take()[1]))
            ports[name] = record
        elif section == "SPECIALNETS":
            until_semicolon()
        elif section == "NETS":
            name, record = read_net(path, take, vias)
            nets[name] = record

    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    if not components or not nets:
        raise DefError(f"{path}: no COMPONENTS or NETS section")
    return units, components, ports, nets


SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES", "FILLS",
                    "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP"}
WIRE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_net(path, take, vias):
    number, name = take()
    name = clean(name)
    pins = []
    layers = {}
    word = take()[1]

    # Connections
    while word == "(":
        first = clean(take()[1])
        second = clean(take()[1])
        line, close = take()
        if close != ")":
            raise DefError(f"{path}:{line}: unparsed connection of net {name}")
        pins.append((first, second))
        word = take()[1]

    # Options and wiring
    layer = None
    previous = None
    while word != ";":
        line = None
        if word == "+":
            line, word = take()
            if word in NET_OPTIONS:
                take()
                word = take()[1]
                continue
            if word not in WIRE_STARTS:
                raise DefError(f"{path}:{line}: unparsed option + {word} in net {name}")
            line, layer = take()
            previous = None
            word = take()[1]
        elif word == "NEW":
            line, layer = take()
            previous = None
            word = take()[1]
        elif word == "(":
            values = []
            while True:
                line, value = take()
                if value == ")":
                    break
                values.append(value)
            if len(values) not in (2, 3) or layer is None:
                raise DefError(f"{path}:{line}: unparsed point ( {' '.join(values)} ) in net {name}")
            x = previous[0] if values[0] == "*" and previous else int(values[0])
            y = previous[1] if values[1] == "*" and previous else int(values[1])
            if previous is not None:
                layers[layer] = layers.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            word = take()[1]
        elif word == "RECT":
            for _ in range(6):
                take()
            word = take()[1]
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            take()
            word = take()[1]
        elif word in ("TAPER", "VIRTUAL"):
            word = take()[1]
        elif word in vias:
            word = take()[1]
        else:
            raise DefError(f"{path}:{number}: unparsed wiring token {word!r} in net {name}")
    return name, {"pins": pins, "layers": layers}


# ----------------------------------------------------------------------
# Tracing

class Design:
    def __init__(self, units, components, ports, nets, directions, slice_pins, slice_size):
        self.units = units
        self.components = components
        self.ports = ports
        self.nets = nets
        self.directions = directions
        self.slice_pins = slice_pins
        self.slice_size = slice_size
        self.net_of = {}
        for net, record in nets.items():
            for connection in record["pins"]:
                self.net_of[connection] = net
        self.slices = sorted((name for name, value in components.items() if value[0] == SLICE_MASTER),
                             key=slice_number)

    def master(self, instance):
        return self.components[instance][0]

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.ports.get(pin)
            if port is None or port["direction"] is None:
                raise DefError(f"port {pin} has no direction")
            # A top input port drives its net
            return "OUTPUT" if port["direction"] == "INPUT" else "INPUT"
        master = self.master(instance)
        pins = self.directions.get(master)
        if pins is None:
            raise DefError(f"no LEF for master {master} of {instance}")
        bare = re.sub(r"\[\d+\]$", "", pin)
        if pin in pins:
            return pins[pin]
        if bare in pins:
            return pins[bare]
        raise DefError(f"no pin {pin} on master {master} of {instance}")

    def driver(self, net):
        for instance, pin in self.nets[net]["pins"]:
            if self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        raise DefError(f"net {net} has no driver")

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets[net]["pins"]
                if self.direction(instance, pin) == "INPUT"]

    def outputs(self, instance):
        master = self.master(instance)
        return [pin for pin, direction in self.directions[master].items() if direction == "OUTPUT"]

    def inputs(self, instance):
        master = self.master(instance)
        return [pin for pin, direction in self.directions[master].items()
                if direction == "INPUT" and pin not in SCAN_PINS and pin != "CLK"]

    def location(self, instance, pin=None):
        if instance == "PIN":
            at = self.ports[pin]["at"]
            return (at[0] / self.units, at[1] / self.units)
        master, x, y, orient = self.components[instance]
        if master == SLICE_MASTER and pin is not None:
            if pin not in self.slice_pins:
                raise DefError(f"no shape for slice pin {pin} in the LEF")
            px, py = self.slice_pins[pin]
            width, height = self.slice_size
            if orient in ("FS", "MX"):
                py = height - py
            elif orient in ("FN", "MY"):
                px = width - px
            elif orient != "N":
                raise DefError(f"slice {instance} has orientation {orient}")
            return (x / self.units + px, y / self.units + py)
        return (x / self.units, y / self.units)


def slice_number(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else 0


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def trace_back(design, instance, pin):
    """Stages from the slice input back to the launch flop or port"""
    stages = [("slice", instance, pin, pin)]
    nets = []
    net = design.net_of.get((instance, pin))
    if net is None:
        raise DefError(f"slice pin {instance}/{pin} has no net")
    while True:
        nets.append(net)
        if len(nets) > 100:
            raise DefError(f"no launch flop within 100 stages of {instance}/{pin}")
        source, source_pin = design.driver(net)
        if source == "PIN":
            stages.append(("port", source, source_pin, None))
            break
        master = design.master(source)
        if master == SLICE_MASTER:
            stages.append(("feedthrough", source, source_pin, None))
            break
        if is_repeater(master):
            (input_pin,) = design.inputs(source)
            stages.append(("repeater", source, source_pin, input_pin))
            net = design.net_of.get((source, input_pin))
        elif is_register(master) and STATION.search(source):
            stages.append(("station", source, source_pin, "D"))
            net = design.net_of.get((source, "D"))
        elif is_register(master):
            stages.append(("launch", source, source_pin, None))
            break
        else:
            stages.append(("logic", source, source_pin, None))
            break
        if net is None:
            raise DefError(f"{source} has an unconnected input")
    stages.reverse()
    nets.reverse()
    return stages, nets


def trace_forward(design, instance, pin):
    """Every path from the slice output to a capture flop or port"""
    results = []
    start = design.net_of.get((instance, pin))
    if start is None:
        raise DefError(f"slice pin {instance}/{pin} has no net")
    stack = [([("slice", instance, pin, pin)], [start])]
    while stack:
        stages, nets = stack.pop()
        if len(stages) > 100:
            raise DefError(f"no capture flop within 100 stages of {instance}/{pin}")
        loads = design.loads(nets[-1])
        if not loads:
            results.append((stages + [("open", nets[-1], "", None)], nets))
        for sink, sink_pin in loads:
            if sink_pin in SCAN_PINS:
                continue
            if sink == "PIN":
                results.append((stages + [("port", sink, sink_pin, sink_pin)], nets))
                continue
            master = design.master(sink)
            if master == SLICE_MASTER:
                results.append((stages + [("feedthrough", sink, sink_pin, sink_pin)], nets))
                continue
            station = is_register(master) and STATION.search(sink)
            if is_register(master) and not station:
                results.append((stages + [("capture", sink, sink_pin, sink_pin)], nets))
                continue
            kind = "station" if station else ("repeater" if is_repeater(master) else "gate")
            for output in design.outputs(sink):
                net = design.net_of.get((sink, output))
                if net is not None:
                    stack.append((stages + [(kind, sink, output, sink_pin)], nets + [net]))
    return results


def path_length(design, stages):
    total = 0.0
    points = [design.location(instance, pin if kind in ("slice", "feedthrough", "port") else None)
              for kind, instance, pin, _ in stages if kind != "open"]
    for first, second in zip(points, points[1:]):
        total += distance(first, second)
    return total


def measure_bus(design, key, patterns):
    inputs = []
    outputs = []
    for pin, direction in sorted(design.directions[SLICE_MASTER].items()):
        if any(fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", pin), pattern) or fnmatch.fnmatchcase(pin, pattern)
               for pattern in patterns):
            (inputs if direction == "INPUT" else outputs).append(pin)
    if not inputs and not outputs:
        raise DefError(f"bus {key}: no slice pin matches {', '.join(patterns)}")

    nets = set()
    through_pins = set()
    end_pins = set()
    repeaters = set()
    gates = set()
    stations = set()
    feedthroughs = set()
    lengths = []
    path_repeaters = []
    path_stations = []
    spacings = []
    terminals = {}
    connected = 0
    unused_outputs = 0
    for slice_instance in design.slices:
        paths = []
        for pin in inputs:
            if (slice_instance, pin) not in design.net_of:
                raise DefError(f"bus {key}: input {slice_instance}/{pin} is not connected")
            stages, path_nets = trace_back(design, slice_instance, pin)
            paths.append((stages, path_nets))
        for pin in outputs:
            if (slice_instance, pin) not in design.net_of:
                unused_outputs += 1
                continue
            paths.extend(trace_forward(design, slice_instance, pin))
        connected += len(paths)
        for stages, path_nets in paths:
            nets.update(path_nets)
            kinds = [kind for kind, _, _, _ in stages]
            terminal = stages[0][0] if stages[0][0] != "slice" else stages[-1][0]
            terminals[terminal] = terminals.get(terminal, 0) + 1
            if "open" in kinds:
                continue
            for kind, instance, pin, entry in stages:
                # Paths pass the bus's own cells and end at its registers or slice pins
                name = f"port:{entry}" if instance == "PIN" else f"{instance}/{entry}"
                if kind in ("repeater", "gate", "station", "slice"):
                    through_pins.add(name)
                if kind == "station":
                    through_pins.add(f"{instance}/{pin}")
                if kind in ("station", "capture", "port") and entry is not None:
                    end_pins.add(name)
                elif kind == "slice" and pin in inputs:
                    end_pins.add(name)
                if kind == "repeater":
                    repeaters.add(instance)
                elif kind == "gate":
                    gates.add(instance)
                elif kind == "station":
                    stations.add(STATION.search(instance).group(0))
                elif kind == "feedthrough":
                    feedthroughs.add(instance)
            length = path_length(design, stages)
            count = kinds.count("repeater")
            lengths.append(length)
            path_repeaters.append(count)
            path_stations.append(kinds.count("station"))
            spacings.append(length / (count + 1))
    if connected == 0:
        raise DefError(f"bus {key}: no slice pin of the bus is connected at the top")

    layers = {}
    for net in nets:
        for layer, length in design.nets[net]["layers"].items():
            layers[layer] = layers.get(layer, 0) + length / design.units
    wire = sum(layers.values())
    width = len(inputs) + len(outputs)
    return {
        "width": width,
        "direction": "west" if outputs and not inputs else ("east" if inputs and not outputs else "both"),
        "nets": len(nets),
        "wire_um": wire,
        "wire_per_signal_um": wire / width,
        "layers": {layer: length / wire for layer, length in sorted(layers.items())} if wire else {},
        "longest_path_um": max(lengths) if lengths else 0.0,
        "repeaters": len(repeaters),
        "merge_gates": len(gates),
        "repeaters_per_path": [min(path_repeaters), max(path_repeaters)] if path_repeaters else [0, 0],
        "mean_spacing_um": sum(spacings) / len(spacings) if spacings else 0.0,
        "stations_per_path": sorted(set(path_stations)),
        "stations": sorted(stations, key=lambda name: (name.split("]")[1], slice_number(name))),
        "feedthroughs": len(feedthroughs),
        "terminals": terminals,
        "unused_outputs": unused_outputs,
        "through": sorted(through_pins),
        "ends": sorted(end_pins),
    }


# ----------------------------------------------------------------------
# Timing

TIMING_LINE = re.compile(r"^bus_timing: (\S+) (setup|hold) ([-+]?\d+(?:\.\d+)?|none)(?: (\S+) -> (\S+))?$")


def run_timing(arguments, buses, work):
    pin_file = work / "bus_pins.txt"
    with open(pin_file, "w") as handle:
        for key, record in buses.items():
            if key not in UNTIMED:
                handle.write(" ".join([key, "through"] + record["through"]) + "\n")
                handle.write(" ".join([key, "to"] + record["ends"]) + "\n")
    results = {}
    processes = {}
    for corner in ("slow", "fast"):
        signoff_corner = {"slow": "SS", "fast": "FF"}[corner]
        environment = dict(os.environ,
                           BUS_CORNER=corner,
                           BUS_PINS=str(pin_file),
                           BUS_NETLIST=str(Path(arguments.netlist).resolve()),
                           BUS_SPEF=str(Path(arguments.spef.format(corner=signoff_corner)).resolve()),
                           BUS_SLICE_LIB=str(Path(arguments.slice_lib.format(corner=corner)).resolve()))
        log = open(work / f"bus_timing_{corner}.log", "w")
        print(f"bus_report: timing at the {corner} corner started", flush=True)
        processes[corner] = (subprocess.Popen([arguments.layout_exe, "-exit", "-no_init", "-threads", "1",
                                               str(SCRIPTS / "bus_timing.tcl")],
                                              env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT),
                             log, time.monotonic())
    failed = []
    for corner, (process, log, start) in processes.items():
        try:
            code = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            code = "timeout"
        log.close()
        print(f"bus_report: timing at the {corner} corner ended with exit {code} "
              f"in {time.monotonic() - start:.0f} s", flush=True)
        text = (work / f"bus_timing_{corner}.log").read_text().splitlines()
        if code != 0:
            failed.append(f"{corner} session exit {code} ({work / f'bus_timing_{corner}.log'})")
            for line in text[-5:]:
                print(f"    {line}")
            continue
        for line in text:
            if not line.startswith("bus_timing: ") or line.startswith(("bus_timing: note", "bus_timing: reading",
                                                                        "bus_timing: corner")):
                continue
            match = TIMING_LINE.match(line)
            if not match:
                failed.append(f"unparsed line in the {corner} log: {line}")
                continue
            key, check, slack, start, end = match.groups()
            if key not in buses:
                failed.append(f"the {corner} log names an unknown bus {key}")
                continue
            results[(key, check, corner)] = {"slack_ps": None if slack == "none" else float(slack),
                                             "start": start, "end": end}
    for key in buses:
        if key in UNTIMED:
            continue
        for corner in ("slow", "fast"):
            for check in ("setup", "hold"):
                if (key, check, corner) not in results and not any(corner in entry for entry in failed):
                    failed.append(f"no {check} figure for bus {key} at the {corner} corner")
                elif (key, check, corner) in results and results[(key, check, corner)]["slack_ps"] is None:
                    failed.append(f"no constrained {check} path on bus {key} at the {corner} corner")
    return results, failed


# ----------------------------------------------------------------------
# Table

def layer_text(layers):
    shown = [f"{layer} {share * 100:.0f}%" for layer, share in
             sorted(layers.items(), key=lambda item: -item[1]) if share >= 0.05]
    return ", ".join(shown)


def slack_text(results, key, check, corner):
    if key in UNTIMED:
        return "clock"
    record = results.get((key, check, corner))
    if record is None or record["slack_ps"] is None:
        return "not timed"
    return f"{record['slack_ps']:+.1f}"


def station_text(record):
    if not record["stations"]:
        return "none"
    kinds = sorted({re.sub(r"\[\d+\]", "[c]", name) for name in record["stations"]})
    per_path = "/".join(str(count) for count in record["stations_per_path"])
    return f"{per_path} per path, ``{'``, ``'.join(kinds)}``"


def write_table(path, buses, results, source, timed):
    rows = []
    for key, title, _ in BUSES:
        record = buses[key]
        low, high = record["repeaters_per_path"]
        repeaters = f"{record['repeaters']:,} ({low} to {high} a path)" if low != high else \
            f"{record['repeaters']:,} ({low} a path)"
        if record["merge_gates"]:
            repeaters += f", {record['merge_gates']:,} merge gates"
        rows.append([
            title,
            str(record["width"]),
            layer_text(record["layers"]),
            f"{record['wire_per_signal_um']:,.0f}",
            f"{record['longest_path_um']:,.0f}",
            repeaters,
            f"{record['mean_spacing_um']:.0f}",
            station_text(record),
            "none" if record["feedthroughs"] == 0 else str(record["feedthroughs"]),
            slack_text(results, key, "setup", "slow") if timed else "not run",
            slack_text(results, key, "hold", "fast") if timed else "not run",
            slack_text(results, key, "hold", "slow") if timed else "not run",
            slack_text(results, key, "setup", "fast") if timed else "not run",
        ])
    header = ["bus", "width", "layers (share of wire)", "wire per signal (um)", "longest path (um)",
              "repeaters", "spacing (um)", "stations", "feed-throughs",
              "setup SS (ps)", "hold FF (ps)", "hold SS (ps)", "setup FF (ps)"]
    lines = [f".. Generated by scripts/bus_report.py from {source}. Do not edit.", "",
             f".. list-table:: Buses of {source}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed top DEF")
    parser.add_argument("--slice-lef", required=True, help="the slice's abstract")
    parser.add_argument("--cell-lef", nargs="+",
                        default=[os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                              "platforms/asap7/lef/*.lef")],
                        help="LEF files or patterns of the cells and the technology")
    parser.add_argument("--netlist", help="top netlist that matches the DEF")
    parser.add_argument("--spef", help="top parasitics; {corner} becomes SS or FF")
    parser.add_argument("--slice-lib", help="slice timing view; {corner} becomes slow or fast")
    parser.add_argument("--no-timing", action="store_true", help="geometry only")
    parser.add_argument("--layout-exe", default=os.environ.get("LAYOUT_EXE") or os.environ.get("OPENROAD_EXE", ""))
    parser.add_argument("--source", help="run named in the table's header (default: the DEF's path)")
    parser.add_argument("--table", required=True, help="reStructuredText table to write")
    parser.add_argument("--json", help="figures and pin lists as JSON")
    parser.add_argument("--work", default="build/bus_report")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per timing session")
    arguments = parser.parse_args()
    timed = not arguments.no_timing
    if timed and not (arguments.netlist and arguments.spef and arguments.slice_lib):
        parser.error("timing needs --netlist, --spef and --slice-lib, or give --no-timing")
    if timed and not arguments.layout_exe:
        parser.error("set LAYOUT_EXE or OPENROAD_EXE, or give --layout-exe")

    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        # Read the views
        lef_paths = [arguments.slice_lef]
        for pattern in arguments.cell_lef:
            found = sorted(glob.glob(pattern))
            if not found:
                raise DefError(f"no LEF file matches {pattern}")
            lef_paths.extend(found)
        for path in lef_paths + [arguments.def_path]:
            if not os.path.isfile(path):
                raise DefError(f"missing file {path}")
        print(f"bus_report: reading {len(lef_paths)} LEF files", flush=True)
        directions, slice_pins, slice_size, vias = read_lef(lef_paths)
        print(f"bus_report: reading {arguments.def_path}", flush=True)
        start = time.monotonic()
        design = Design(*read_def(arguments.def_path, vias), directions, slice_pins, slice_size)
        print(f"bus_report: {len(design.components):,} components, {len(design.nets):,} nets, "
              f"{len(design.slices)} slices, read in {time.monotonic() - start:.0f} s", flush=True)
        if not design.slices:
            raise DefError(f"no {SLICE_MASTER} instance in the DEF")

        # Trace each bus
        buses = {}
        for key, title, patterns in BUSES:
            buses[key] = measure_bus(design, key, patterns)
            record = buses[key]
            print(f"bus_report: {title}: {record['width']} signals, {record['nets']:,} nets, "
                  f"{record['wire_um']:,.0f} um of wire ({layer_text(record['layers'])}), "
                  f"{record['repeaters']:,} repeaters, stations {record['stations_per_path']}, "
                  f"ends {record['terminals']}, unused outputs {record['unused_outputs']}", flush=True)
    except DefError as error:
        print(f"bus_report: FAIL {error}")
        return 1

    # Check what each path must end at
    failures = []
    for key, record in buses.items():
        for terminal, count in record["terminals"].items():
            if terminal in ("feedthrough", "open", "logic"):
                failures.append(f"bus {key}: {count} paths end at a {terminal}")
    # Data buses other than the spine pass one station each way
    for key in ("a_commands", "a_acks", "a_westbound", "b_commands", "b_acks", "b_westbound"):
        if buses[key]["stations_per_path"] != [1]:
            failures.append(f"bus {key}: stations per path {buses[key]['stations_per_path']}, expected [1]")

    results = {}
    if timed:
        results, timing_failures = run_timing(arguments, buses, work)
        failures.extend(timing_failures)
    else:
        print("bus_report: timing not run (--no-timing)")

    source = arguments.source or arguments.def_path
    write_table(arguments.table, buses, results, source, timed)
    print(f"bus_report: table written to {arguments.table}")
    if arguments.json:
        Path(arguments.json).write_text(json.dumps(
            {"source": source, "buses": buses,
             "timing": {f"{key}/{check}/{corner}": value for (key, check, corner), value in results.items()}},
            indent=1))
    for failure in failures:
        print(f"bus_report: FAIL {failure}")
    if failures:
        return 1
    print("bus_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
