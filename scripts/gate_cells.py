#!/usr/bin/env python3
# Cell models for gate-level simulation

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the platform's cell models once for every threshold voltage")
    parser.add_argument("--models", required=True, help="folder of the platform's Verilog cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--suffixes", default="R L SL", help="threshold voltage suffixes to write")
    parser.add_argument("--skip", action="append", default=[], help="module that another model file supplies")
    args = parser.parse_args()

    # Take the empty physical cells too, which a netlist written from a layout keeps
    folder = pathlib.Path(args.models)
    sources = sorted(folder.glob("asap7sc7p5t_*.v")) + sorted(folder.glob("empty.v"))
    if not sources:
        sys.exit(f"gate_cells: no cell models in {args.models}")

    # Split each file into primitives and modules
    primitives = []
    modules = {}
    block = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)
    for source in sources:
        text = source.read_text()
        for match in block.finditer(text):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.append((name, match.group(0)))
            elif name not in args.skip:
                modules[name] = match.group(0)

    # Keep each primitive once
    seen = set()
    lines = ["`timescale 1ns/1ps", ""]
    for name, text in primitives:
        if name not in seen:
            seen.add(name)
            lines += [text, ""]

    # Copy every module under each suffix
    written = 0
    for suffix in args.suffixes.split():
        for name, text in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                continue
            renamed = name[: -len("R")] + suffix
            if renamed in args.skip:
                continue
            lines += [re.sub(r"^module\s+\w+", f"module {renamed}", text, count=1), ""]
            written += 1

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print(f"gate_cells: {written} cell models and {len(seen)} primitives from {len(sources)} files in {out}")


if __name__ == "__main__":
    main()
