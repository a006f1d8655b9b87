#!/usr/bin/env python3
"""Fan-in cones of registers in a synthesized netlist, for a routed-database ECO."""
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
MODULE = re.compile(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", re.M | re.S)


def read_directions(lef_files):
    """{cell: {pin: direction}} from the LEF macros."""
    directions = {}
    for path in lef_files:
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                directions[cell] = {}
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                directions[cell][pin] = words[1]
    return directions


def bare(name):
    """An escaped Verilog name without its backslash."""
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="regular expressions of register instance names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    text = Path(args.netlist).read_text()
    body = next((found.group(2) for found in MODULE.finditer(text) if bare(found.group(1)) == args.top), None)
    if body is None:
        sys.exit(f"eco_cone: no module {args.top} in {args.netlist}")

    # Read the cells of the top module
    cells, driver = {}, {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        name = bare(name)
        connections = {pin: bare(net) for pin, net in PIN.findall(pins + ",")}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if directions.get(master, {}).get(pin) == "OUTPUT":
                driver[net] = (name, pin)
    print(f"eco_cone: {len(cells)} cells in {args.top}")

    # Walk back from each register's data input to registers, ports and blocks
    targets = sorted(name for name in cells if any(re.fullmatch(pattern, name) for pattern in args.registers))
    if not targets:
        sys.exit("eco_cone: no register matches " + " ".join(args.registers))
    taken, boundary, stack = set(targets), {}, []
    for name in targets:
        master, connections = cells[name]
        stack += [net for pin, net in connections.items() if directions.get(master, {}).get(pin) == "INPUT" and pin != "CLK"]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            boundary[net] = {"kind": "port"}
            continue
        name, pin = driver[net]
        master, connections = cells[name]
        is_register = any(directions.get(master, {}).get(p) == "INPUT" and p == "CLK" for p in connections)
        if name in targets:
            continue
        if is_register or master not in directions:
            boundary[net] = {"kind": "register" if is_register else "block", "instance": name, "pin": pin}
            continue
        taken.add(name)
        stack += [n for p, n in connections.items() if directions[master].get(p) == "INPUT"]

    # Write the cells and the nets that the database must already hold, as Tcl
    def braced(word):
        if any(character in word for character in "{}\\"):
            sys.exit(f"eco_cone: cannot quote {word}")
        return "{" + word + "}"

    lines = ["set cone_registers [list " + " ".join(braced(name) for name in targets) + "]", "set cone_boundary [dict create]"]
    for net, entry in sorted(boundary.items()):
        if entry["kind"] != "register":
            sys.exit(f"eco_cone: net {net} of the cone comes from a {entry['kind']}, not a register")
        lines.append(f"dict set cone_boundary {braced(net)} [list {braced(entry['instance'])} {entry['pin']}]")
    lines.append("set cone_cells {}")
    for name in sorted(taken):
        master, connections = cells[name]
        pins = " ".join(f"{pin} {braced(net)}" for pin, net in sorted(connections.items()))
        lines.append(f"lappend cone_cells [list {braced(name)} {master} [list {pins}]]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    kinds = {}
    for entry in boundary.values():
        kinds[entry["kind"]] = kinds.get(entry["kind"], 0) + 1
    print(f"eco_cone: {len(targets)} registers, {len(taken) - len(targets)} gates, boundary {kinds}")
    for net, entry in sorted(boundary.items()):
        print(f"eco_cone: boundary {net} <- {entry.get('instance', 'port')} {entry.get('pin', '')}")


if __name__ == "__main__":
    main()
