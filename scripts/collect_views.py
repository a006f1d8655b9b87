#!/usr/bin/env python3
# Hand-off views

import argparse
import hashlib
import shutil
import sys
from pathlib import Path

SLICE = Path("build/flow/slice/results/asap7/pdcp_slice/base")
TOP = Path("build/flow/top/results/asap7/pdcp_top/base")

VIEWS = [
    ("pdcp_slice.gds", SLICE / "6_final.gds"),
    ("pdcp_slice.lef", SLICE / "pdcp_slice.lef"),
    ("pdcp_slice_slow.lib", SLICE / "pdcp_slice_slow.lib"),
    ("pdcp_slice_typical.lib", SLICE / "pdcp_slice_typical.lib"),
    ("pdcp_slice_fast.lib", SLICE / "pdcp_slice_fast.lib"),
    ("pdcp_slice.v", SLICE / "6_final.v"),
    ("pdcp_slice.spef", SLICE / "6_final.spef"),
    ("pdcp_slice.sdc", Path("constraints/pdcp_slice.sdc")),
    ("pdcp_top.gds", TOP / "6_final.gds"),
    ("pdcp_top.v", TOP / "6_final.v"),
    ("pdcp_top.spef", TOP / "6_final.spef"),
    ("pdcp_top.sdc", Path("constraints/pdcp_top.sdc")),
    ("pdcp_top_flat.gds", Path("build/flat/pdcp_top_flat.gds")),
]


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off views into one folder with a checksum list.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    missing = [str(source) for _, source in VIEWS if not source.is_file()]
    if missing:
        for source in missing:
            print(f"collect_views: missing {source}")
        return 1

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    lines = []
    for name, source in VIEWS:
        shutil.copyfile(source, out / name)
        digest = hashlib.sha256((out / name).read_bytes()).hexdigest()
        lines.append(f"{digest}  {name}")
        print(f"collect_views: {name} from {source}")
    (out / "SHA256SUMS").write_text("\n".join(lines) + "\n")
    print(f"collect_views: {len(VIEWS)} views in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
