#!/usr/bin/env python3
# Read and acknowledgment latency of a netlist against the RTL

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

READ_LIMIT = 14
ACK_LIMIT = 6
ENTRIES = 256
SLICE_INSTANCE = re.compile(r"^g_slice\[(\d+)\]\.u_slice$")
PENDING_FLOP = re.compile(r"^entries\.pend_([ab])\[(\d+)\]\$")


def say(text):
    print(f"gate_latency: {text}", flush=True)


def escaped(name):
    return f"\\{name} "


def probes(args):
    """Write the monitor's probes of the slices' pending bits in the netlist"""
    modules = gate_netlist.read_netlists(args.netlist)
    top = modules.get(args.top)
    slice_module = modules.get(args.slice)
    if top is None or slice_module is None:
        sys.exit(f"gate_latency: {args.top} or {args.slice} missing from the netlists")

    # Find the slice instances and the pending flops inside a slice
    slices = {}
    for cell, name, _ in top.instances:
        match = SLICE_INSTANCE.match(name)
        if cell == args.slice and match:
            slices[int(match.group(1))] = name
    flops = {}
    for cell, name, connections in slice_module.instances:
        match = PENDING_FLOP.match(name)
        if match:
            if "QN" not in connections:
                sys.exit(f"gate_latency: {name} ({cell}) has no QN pin")
            flops[("ab".index(match.group(1)), int(match.group(2)))] = name
    missing = [(leg, entry) for leg in range(2) for entry in range(ENTRIES) if (leg, entry) not in flops]
    if missing or not slices:
        sys.exit(f"gate_latency: {len(slices)} slices, {len(missing)} pending flops missing")

    # The flops keep the register's polarity, so QN is its complement
    lines = []
    for index, instance in sorted(slices.items()):
        for (leg, entry), flop in sorted(flops.items()):
            lines.append(f"assign pending[{leg}][{index}][{entry}] = "
                         f"~pdcp_tb.dut.{escaped(instance)}.{escaped(flop)}.QN;")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    say(f"{len(lines)} probes of {len(slices)} slices in {args.out}")


def read_log(path, label, failures):
    """Figures of one latency run, or None if the run can't be read"""
    log_path = pathlib.Path(path)
    status_path = log_path.with_suffix(".status")
    if not log_path.exists():
        failures.append(f"{label}: no log {path}")
        return None
    text = log_path.read_text(errors="replace")
    if not status_path.exists() or status_path.read_text().strip() != "0":
        status = status_path.read_text().strip() if status_path.exists() else "missing"
        failures.append(f"{label}: the simulator's exit status is {status}")
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        failures.append(f"{label}: the bench did not pass")

    figures = {"read": {}, "ack": {}, "lost": None, "read_max": None, "spread": None, "ack_max": None}
    for match in re.finditer(r"slice (\d+) leg ([AB]) read latency:((?: \d+)+)", text):
        figures["read"][(int(match.group(1)), match.group(2))] = [int(value) for value in match.group(3).split()]
    for match in re.finditer(r"ACK leg ([AB]) slice (\d+): (\d+) reports, latency (-?\d+) to (-?\d+) cycles", text):
        figures["ack"][(int(match.group(2)), match.group(1))] = tuple(int(value) for value in match.groups()[2:])
    for key, pattern in (("read_max", r"FIGURE read_latency_cycles (\d+)"),
                         ("spread", r"FIGURE read_latency_slice_spread_cycles (\d+)"),
                         ("ack_max", r"FIGURE ack_latency_cycles (-?\d+)"),
                         ("lost", r"ACK lost (\d+)")):
        match = re.search(pattern, text)
        if match is None:
            failures.append(f"{label}: no line matching '{pattern}'")
        else:
            figures[key] = int(match.group(1))
    return figures


def judge(figures, label, slices, failures):
    if figures is None:
        return
    for slice_index in range(slices):
        for leg in "AB":
            row = figures["read"].get((slice_index, leg))
            if row is None or len(row) != 20:
                failures.append(f"{label}: no read latencies for slice {slice_index} leg {leg}")
            elif max(row) > READ_LIMIT or min(row) < 1:
                failures.append(f"{label}: slice {slice_index} leg {leg} read latency {min(row)} to {max(row)}")
            reports = figures["ack"].get((slice_index, leg))
            if reports is None or reports[0] == 0:
                failures.append(f"{label}: no acknowledgment timed on slice {slice_index} leg {leg}")
            elif reports[2] > ACK_LIMIT:
                failures.append(f"{label}: slice {slice_index} leg {leg} acknowledgment takes {reports[2]} cycles")
    for leg in "AB":
        rows = {tuple(figures["read"].get((index, leg), ())) for index in range(slices)}
        if len(rows) > 1:
            failures.append(f"{label}: leg {leg} read latency differs between slices")
    if figures["lost"]:
        failures.append(f"{label}: {figures['lost']} acknowledgments never reached the slice's state")


def verdict(args):
    failures = []
    reference = read_log(args.reference, "RTL", failures)
    netlist = read_log(args.netlist_log, "netlist", failures)
    judge(reference, "RTL", args.slices, failures)
    judge(netlist, "netlist", args.slices, failures)

    # Print the netlist's figures beside the RTL's
    if reference is not None and netlist is not None:
        print(f"{'slice':>5} {'leg':>3}  {'read, RTL':>10} {'read, netlist':>14}  {'ack, RTL':>9} {'ack, netlist':>13}")
        for slice_index in range(args.slices):
            for leg in "AB":
                rows = [figures["read"].get((slice_index, leg)) for figures in (reference, netlist)]
                acks = [figures["ack"].get((slice_index, leg)) for figures in (reference, netlist)]
                read_text = [f"{min(row)}..{max(row)}" if row else "-" for row in rows]
                ack_text = [f"{ack[1]}..{ack[2]}" if ack else "-" for ack in acks]
                print(f"{slice_index:>5} {leg:>3}  {read_text[0]:>10} {read_text[1]:>14}  "
                      f"{ack_text[0]:>9} {ack_text[1]:>13}")
        if reference["read"] != netlist["read"]:
            failures.append("read latencies of the netlist differ from the RTL's")
        reference_acks = {key: value[1:] for key, value in reference["ack"].items()}
        netlist_acks = {key: value[1:] for key, value in netlist["ack"].items()}
        if reference_acks != netlist_acks:
            failures.append("acknowledgment latencies of the netlist differ from the RTL's")
        for key in ("read_max", "spread", "ack_max"):
            if reference[key] != netlist[key]:
                failures.append(f"{key}: netlist {netlist[key]}, RTL {reference[key]}")
        say(f"read latency at most {netlist['read_max']} cycles (limit {READ_LIMIT}), spread between slices "
            f"{netlist['spread']}; acknowledgment {netlist['ack_max']} cycles (limit {ACK_LIMIT})")

    for failure in failures:
        say(failure)
    print(f"GATE LATENCY {'PASS' if not failures else 'FAIL'}", flush=True)
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description="Latency of a netlist against the RTL")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("probes", help="write the acknowledgment monitor's probes for a netlist")
    first.add_argument("--netlist", action="append", required=True)
    first.add_argument("--top", default="pdcp_top")
    first.add_argument("--slice", default="pdcp_slice")
    first.add_argument("--out", required=True)
    second = commands.add_parser("verdict", help="compare the runs")
    second.add_argument("--reference", required=True, help="log of the RTL run")
    second.add_argument("--netlist-log", required=True, help="log of the netlist run")
    second.add_argument("--slices", type=int, default=6)
    args = parser.parse_args()
    if args.command == "probes":
        probes(args)
        return 0
    return verdict(args)


if __name__ == "__main__":
    sys.exit(main())
