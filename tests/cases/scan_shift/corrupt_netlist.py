#!/usr/bin/env python3
# Corrupted copies of a netlist's scan chains

import argparse
import re
import sys

FLOP = re.compile(r"^ (SDF\w+) (\\\S+|\w+)\s+\((.*?)\);", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one scan fault")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", required=True, choices=["si-elsewhere", "se-low"])
    parser.add_argument("--flop", type=int, default=1000, help="the faulty flop, counted in file order")
    parser.add_argument("--source", type=int, default=5000, help="for si-elsewhere, the flop whose SI net is taken")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = list(FLOP.finditer(text))
    if len(flops) <= max(args.flop, args.source):
        sys.exit(f"corrupt_netlist: only {len(flops)} scan flops in {args.netlist}")
    target = flops[args.flop]
    pins = target.group(3)

    # Tie the flop's SI to the net that feeds another flop's SI
    if args.fault == "si-elsewhere":
        source_net = re.search(r"\.SI\(([^)]*)\)", flops[args.source].group(3)).group(1)
        changed = re.sub(r"\.SI\(([^)]*)\)", f".SI({source_net})", pins, count=1)
        detail = f"SI now on {source_net}, the SI net of {flops[args.source].group(2)}"

    # Hold the flop's scan enable low, so that it captures D while the chain shifts
    else:
        changed = re.sub(r"\.SE\(([^)]*)\)", ".SE(1'b0)", pins, count=1)
        detail = "SE tied low"

    if changed == pins:
        sys.exit(f"corrupt_netlist: {target.group(2)} was not changed")
    start, end = target.span(3)
    open(args.out, "w").write(text[:start] + changed + text[end:])
    print(f"corrupt_netlist: {target.group(1)} {target.group(2)}: {detail}, in {args.out}")


if __name__ == "__main__":
    main()
