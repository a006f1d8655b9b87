#!/usr/bin/env python3
# Hand-off views

import argparse
import hashlib
import shutil
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")


def views(flow_work, spef, sdc, flat, top_variant):
    """(name in the hand-off folder, source) of every view."""
    slice_results = flow_work / "slice/results/asap7/pdcp_slice/base"
    top_results = flow_work / "top/results/asap7/pdcp_top" / top_variant
    found = []
    for design, results in (("pdcp_slice", slice_results), ("pdcp_top", top_results)):
        found += [
            (f"{design}.gds", results / "6_final.gds"),
            (f"{design}.lef", results / f"{design}.lef"),
            (f"{design}.v", results / "6_final.v"),
            (f"{design}.spef", spef / f"{design}.spef"),
        ]
        found += [(f"{design}_{corner}.lib", results / f"{design}_{corner}.lib") for corner in CORNERS]
        found += [(f"sdc/{design}_{mode}_{corner}.sdc", sdc / f"{design}_{mode}_{corner}.sdc")
                  for mode in MODES for corner in CORNERS]
    found.append(("pdcp_top_flat.gds", flat))
    return found


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off views into one folder with a checksum list.")
    parser.add_argument("--flow-work", default="build/flow", help="the layout flow's work folder")
    parser.add_argument("--spef", default="build/spef", help="folder of the extracted parasitics")
    parser.add_argument("--sdc", default="build/sdc", help="folder of the stand-alone constraints")
    parser.add_argument("--flat", default="build/flat/pdcp_top_flat.gds")
    parser.add_argument("--top-variant", default="base", help="the top's flow variant, such as an ECO's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Check that every view is there before anything is copied
    listed = views(Path(args.flow_work), Path(args.spef), Path(args.sdc), Path(args.flat), args.top_variant)
    missing = [str(source) for _, source in listed if not source.is_file()]
    if missing:
        for source in missing:
            print(f"collect_views: missing {source}")
        return 1

    # Copy, and list a SHA-256 sum of each copy
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    (out / "sdc").mkdir(parents=True)
    lines = []
    for name, source in listed:
        shutil.copyfile(source, out / name)
        digest = hashlib.sha256((out / name).read_bytes()).hexdigest()
        lines.append(f"{digest}  {name}")
        print(f"collect_views: {name} from {source}")
    (out / "SHA256SUMS").write_text("\n".join(lines) + "\n")
    print(f"collect_views: {len(listed)} views in {out}, sums in {out / 'SHA256SUMS'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
