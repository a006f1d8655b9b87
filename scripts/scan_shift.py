#!/usr/bin/env python3
# Scan shift check on a gate-level netlist

import argparse
import json
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

SHIFT_PERIOD_NS = 10.0
CHAIN_LIMIT = 2000
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def say(text):
    print(f"scan_shift: {text}", flush=True)


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def reference(flop):
    names = [name for _, name in flop["scope"][1:]] + [flop["instance"]]
    return "dut." + ".".join(verilog_name(name) for name in names) + ".QN"


def flop_path(flop):
    return "/".join([name for _, name in flop["scope"][1:]] + [flop["instance"]])


def tie_value(port, direction):
    """Level of a port that the shift leaves alone: resets inactive, the rest low"""
    if direction != "input":
        return None
    if port.startswith("rst") and port.endswith("_n"):
        return "1"
    return "0"


def prepare(args):
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Read the netlists and walk the chains along their SI pins
    say(f"reading {', '.join(args.netlist)}")
    modules = gate_netlist.read_netlists(args.netlist)
    design = gate_netlist.Design(modules, args.top)
    chains, problems = gate_netlist.trace_chains(design)
    top = modules[args.top]
    width = len(top.bits("scan_out"))
    if len(chains) != width:
        problems.append(f"{len(chains)} chains traced, {width} scan_out bits")
    if args.chains is not None and width != args.chains:
        problems.append(f"{width} chains in the netlist, {args.chains} expected")
    for chain in chains:
        if len(chain["flops"]) > CHAIN_LIMIT:
            problems.append(f"chain {chain['index']} holds {len(chain['flops'])} flops, over {CHAIN_LIMIT}")
        if not chain["flops"]:
            problems.append(f"chain {chain['index']} holds no flop")
    # Chain 4s + k runs through slice s, and the last four hold the top's own flops
    slice_names = sorted(name for cell, name, _ in top.instances if cell in modules)
    for chain in chains:
        index = chain["index"]
        owner = f"g_slice[{index // 4}].u_slice" if index < 4 * len(slice_names) else None
        if owner is not None and owner not in slice_names:
            problems.append(f"chain {index}: the netlist has no instance {owner}")
        stray = [flop for flop in chain["flops"]
                 if (flop["scope"][1][1] if len(flop["scope"]) > 1 else None) != owner]
        if stray:
            problems.append(f"chain {index}: {len(stray)} flops outside {owner or 'the top'}, "
                            f"such as {flop_path(stray[0])}")

    flops = sum(len(chain["flops"]) for chain in chains)
    say(f"{len(chains)} chains, {flops} flops, {len(design.scan_flops())} scan flops in the netlist")
    for chain in chains:
        parity, out_parity = gate_netlist.polarities(chain)
        inverted = sum(parity)
        say(f"chain {chain['index']}: {chain['start']} to scan_out[{chain['index']}], {len(chain['flops'])} flops, "
            f"{inverted} hold the complement of the bit shifted in, scan_out {'inverts' if out_parity else 'follows'}")
    for problem in problems:
        say(f"netlist: {problem}")

    # Draw the stimulus and the expected stream
    rng = random.Random(args.seed)
    load = max([len(chain["flops"]) for chain in chains] + [1])
    cycles = 2 * load + 1
    stimulus = [[rng.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    expected = [["x"] * width for _ in range(cycles)]
    peeks = {}
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        parity, out_parity = gate_netlist.polarities(chain)
        for cycle in range(length, cycles):
            expected[cycle][index] = str(stimulus[cycle - length][index] ^ out_parity)
        # QN of flop k after the load holds the complement of its stored bit
        peeks[index] = [1 ^ stimulus[load - 1 - position][index] ^ parity[position] for position in range(length)]

    def row(bits):
        return "".join(str(bit) for bit in reversed(bits))

    (out / "stimulus.mem").write_text("".join(row(bits) + "\n" for bits in stimulus))
    (out / "expected.mem").write_text("".join(row(bits) + "\n" for bits in expected))

    # Write the bench
    lines = [
        "// Scan shift bench, written by scan_shift.py",
        "",
        "module scan_shift_tb;",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        f"  localparam int CHAINS = {width};",
        f"  localparam int LOAD = {load};",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic clock = 1'b0;",
        "  logic [CHAINS-1:0] scan_in;",
        "  wire [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] stimulus [0:CYCLES-1];",
        "  logic [CHAINS-1:0] expected [0:CYCLES-1];",
        "  int stream_errors [CHAINS];",
        "  int stream_checked [CHAINS];",
        "  int peek_errors [CHAINS];",
        "  int peek_checked [CHAINS];",
        "",
    ]
    connections = []
    for port in top.ports:
        direction = top.direction[port]
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif port in ("scan_mode", "scan_en"):
            connections.append(f"    .{port}(1'b1)")
        elif port.startswith("clk"):
            connections.append(f"    .{port}(clock)")
        elif direction == "input":
            level = tie_value(port, direction)
            connections.append(f"    .{port}({'{' + str(len(top.bits(port))) + '{1' + chr(39) + 'b' + level + '}}'})")
        else:
            connections.append(f"    .{port}()")
    lines += [f"  {args.top} dut ("] + [",\n".join(connections)] + ["  );", ""]

    lines += [f"  always #{SHIFT_PERIOD_NS / 2} clock = ~clock;", ""]

    # Peek every flop after the load
    lines += ["  task automatic check_flops();"]
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        if length == 0:
            continue
        bits = "".join(str(bit) for bit in reversed(peeks[index]))
        lines += [
            f"    begin : chain_{index}",
            f"      logic [{length - 1}:0] seen;",
            f"      logic [{length - 1}:0] want;",
            "      seen = {" + ",\n        ".join(reference(flop) for flop in reversed(chain["flops"])) + "};",
            f"      want = {length}'b{bits};",
            f"      for (int position = 0; position < {length}; position++) begin",
            f"        peek_checked[{index}]++;",
            "        if (seen[position] !== want[position]) begin",
            f"          peek_errors[{index}]++;",
            f"          if (peek_errors[{index}] <= 3)",
            f"            $display(\"scan: chain {index} flop %0d holds %b, expected %b\", position, seen[position],",
            "                     want[position]);",
            "        end",
            "      end",
            "    end",
        ]
    lines += ["  endtask", ""]

    lines += [
        "  initial begin",
        f"    $readmemb(\"{out / 'stimulus.mem'}\", stimulus);",
        f"    $readmemb(\"{out / 'expected.mem'}\", expected);",
        "    $display(\"scan: shifting %0d cycles at 100 MHz, %0d to load and %0d to unload\", CYCLES, LOAD,",
        "             CYCLES - LOAD);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_in = stimulus[cycle];",
        f"      #{SHIFT_PERIOD_NS / 2 - 1};",
        "      if (cycle == LOAD) begin",
        "        check_flops();",
        "        $display(\"scan: load done, every flop peeked\");",
        "      end",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        if (expected[cycle][chain] !== 1'bx) begin",
        "          stream_checked[chain]++;",
        "          if (scan_out[chain] !== expected[cycle][chain]) begin",
        "            stream_errors[chain]++;",
        "            if (stream_errors[chain] <= 3)",
        "              $display(\"scan: chain %0d cycle %0d scan_out %b, expected %b\", chain, cycle, scan_out[chain],",
        "                       expected[cycle][chain]);",
        "          end",
        "        end",
        f"      #{SHIFT_PERIOD_NS / 2 + 1};",
        "      if (cycle % 1000 == 0)",
        "        $display(\"scan: cycle %0d of %0d\", cycle, CYCLES);",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"scan: chain %0d flops %0d of %0d wrong, scan_out %0d of %0d wrong\", chain, peek_errors[chain],",
        "               peek_checked[chain], stream_errors[chain], stream_checked[chain]);",
        "    $display(\"scan: bench done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    (out / "scan_shift_tb.sv").write_text("\n".join(lines))

    # Keep the chains for the verdict
    summary = {
        "top": args.top,
        "netlists": args.netlist,
        "seed": args.seed,
        "problems": problems,
        "chains": [
            {"index": chain["index"], "start": chain["start"], "flops": [flop_path(flop) for flop in chain["flops"]]}
            for chain in chains
        ],
    }
    (out / "chains.json").write_text(json.dumps(summary, indent=1))
    (out / "files.f").write_text("".join(f"{pathlib.Path(name).resolve()}\n" for name in args.netlist)
                                 + f"{out / 'scan_shift_tb.sv'}\n")
    say(f"bench in {out / 'scan_shift_tb.sv'}, {cycles} cycles")


def verdict(args):
    out = pathlib.Path(args.out)
    failures = []
    summary = json.loads((out / "chains.json").read_text())
    failures += [f"netlist: {problem}" for problem in summary["problems"]]

    # Read the simulator's log
    log_path = out / "sim.log"
    status_path = out / "sim.status"
    if not log_path.exists() or not status_path.exists():
        failures.append("no simulation log or exit status")
        log = ""
    else:
        log = log_path.read_text(errors="replace")
        status = status_path.read_text().strip()
        if status != "0":
            failures.append(f"the simulator exited with {status}")
    if "scan: bench done" not in log:
        failures.append("the bench did not finish")

    # Check every chain's line
    results = {}
    for match in re.finditer(r"scan: chain (\d+) flops (\d+) of (\d+) wrong, scan_out (\d+) of (\d+) wrong", log):
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    for chain in summary["chains"]:
        index = chain["index"]
        length = len(chain["flops"])
        if index not in results:
            failures.append(f"chain {index}: no result")
            continue
        peek_wrong, peek_checked, stream_wrong, stream_checked = results[index]
        if peek_checked != length or peek_wrong:
            failures.append(f"chain {index}: {peek_wrong} of {peek_checked} flops wrong ({length} on the chain)")
        if stream_checked == 0 or stream_wrong:
            failures.append(f"chain {index}: scan_out wrong in {stream_wrong} of {stream_checked} cycles")
        say(f"chain {index}: {length} flops, {peek_checked - peek_wrong} hold their bit, "
            f"scan_out right in {stream_checked - stream_wrong} of {stream_checked} cycles")
    for match in re.finditer(r"scan: chain (\d+) flop (\d+) holds (\S+), expected (\S+)", log):
        index, position = int(match.group(1)), int(match.group(2))
        names = next((chain["flops"] for chain in summary["chains"] if chain["index"] == index), [])
        name = names[position] if position < len(names) else "?"
        say(f"chain {index} position {position} ({name}) holds {match.group(3)}, expected {match.group(4)}")

    for failure in failures:
        say(failure)
    verdict_line = "PASS" if not failures else "FAIL"
    say(f"{summary['top']}: {len(summary['chains'])} chains, "
        f"{sum(len(chain['flops']) for chain in summary['chains'])} flops")
    print(f"SCAN SHIFT {verdict_line}", flush=True)
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description="Scan shift check on a gate-level netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="trace the chains and write the bench")
    first.add_argument("--top", required=True)
    first.add_argument("--netlist", action="append", required=True)
    first.add_argument("--chains", type=int, help="chains that the netlist must have")
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--out", required=True)
    second = commands.add_parser("verdict", help="read the simulation log")
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        try:
            prepare(args)
        except gate_netlist.NetlistError as error:
            say(f"netlist: {error}")
            print("SCAN SHIFT FAIL")
            return 1
        return 0
    return verdict(args)


if __name__ == "__main__":
    sys.exit(main())
