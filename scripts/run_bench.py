#!/usr/bin/env python3
"""Testbench runs on the RTL"""

import argparse
import json
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/sim")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", default="", help="comma-separated test names")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    build = (ROOT / args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Build the bench once
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "-Mdir", str(build),
               "-f", "rtl/pdcp_top_models.f", "-f", "rtl/pdcp_top.f", *bench["files"]]
    print(f"bench: building {bench['top']} in {build}", flush=True)
    log = build / "build.log"
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        print("0 passed, 1 failed")
        return 1

    # Run each plusargs entry
    wanted = [name for name in args.only.split(",") if name]
    passed = failed = 0
    for entry in bench["plusargs"]:
        name = entry.replace("+", "").replace(" ", ",")
        if wanted and not any(f"test={w}" in name for w in wanted):
            continue
        start = time.time()
        run = subprocess.run([str(build / f"V{bench['top']}"), *entry.split(), f"+period_ns={period}"],
                             cwd=ROOT, capture_output=True, text=True)
        # Drop the simulator's own closing lines, which follow $finish
        lines = [line for line in run.stdout.splitlines() if line.strip() and not line.startswith("- ")]
        ok = run.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS"
        for line in lines:
            if line.startswith("FIGURE"):
                print(f"  {name}: {line}")
        verdict = "pass" if ok else "FAIL"
        print(f"bench: {name} {verdict} in {time.time() - start:.1f} s", flush=True)
        if not ok:
            print("\n".join(f"    {line}" for line in (lines[-8:] + run.stderr.splitlines()[-4:])))
            failed += 1
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
