#!/usr/bin/env python3
"""Flat timing of both levels, one session per mode and corner"""

import argparse
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"

# Sign-off names of the corners, as used in its parasitics folder
SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True,
                        help="SPEF of the slice; {corner} becomes SS or FF")
    parser.add_argument("--top-netlist", help="netlist of the top")
    parser.add_argument("--top-spef", help="SPEF of the top; {corner} becomes SS or FF")
    parser.add_argument("--top-odb",
                        help="top database before routing: its netlist and a placement estimate "
                             "of its parasitics are written first, and every figure is an estimate")
    parser.add_argument("--out", default="build/flat", help="work folder")
    parser.add_argument("--report", help="report folder (default OUT/report)")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--jobs", type=int, default=3, help="sessions side by side, one thread each")
    parser.add_argument("--layout-exe", default=os.environ.get("LAYOUT_EXE", ""),
                        help="layout tool (default $LAYOUT_EXE)")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds per session")
    arguments = parser.parse_args()
    if bool(arguments.top_odb) == bool(arguments.top_netlist or arguments.top_spef):
        parser.error("give either --top-odb or both --top-netlist and --top-spef")
    if not arguments.top_odb and not (arguments.top_netlist and arguments.top_spef):
        parser.error("--top-netlist needs --top-spef")
    if not arguments.layout_exe:
        parser.error("set LAYOUT_EXE or give --layout-exe")
    return arguments


def run_session(command, environment, log_path, timeout):
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return code, time.monotonic() - start


def write_top_views(arguments, work):
    views = work / "views"
    views.mkdir(parents=True, exist_ok=True)
    netlist = views / "pdcp_top.v"
    spef = views / "pdcp_top_estimate.spef"
    for stale in (netlist, spef):
        stale.unlink(missing_ok=True)
    environment = dict(os.environ,
                       VIEW_ODB=str(Path(arguments.top_odb).resolve()),
                       VIEW_VERILOG=str(netlist),
                       VIEW_ESTIMATE_SPEF=str(spef),
                       FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    print(f"flat_timing: writing the top's netlist and placement estimate from {arguments.top_odb}",
          flush=True)
    code, seconds = run_session([arguments.layout_exe, "-exit", "-no_init", "-threads", "1",
                                 str(SCRIPTS / "layout_views.tcl")],
                                environment, views / "views.log", arguments.timeout)
    if code != 0 or not netlist.is_file() or not spef.is_file():
        print(f"flat_timing: cannot run: the top views were not written (exit {code}, {views / 'views.log'})")
        sys.exit(2)
    print(f"flat_timing: top views written in {seconds:.0f} s", flush=True)
    return netlist, spef


def main():
    arguments = parse_arguments()
    work = (ROOT / arguments.out).resolve()
    report = Path(arguments.report).resolve() if arguments.report else work / "report"
    report.mkdir(parents=True, exist_ok=True)

    estimate = bool(arguments.top_odb)
    if estimate:
        top_netlist, top_spef_pattern = write_top_views(arguments, work)
        top_spef_pattern = str(top_spef_pattern)
    else:
        top_netlist, top_spef_pattern = arguments.top_netlist, arguments.top_spef

    runs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    jobs = max(1, min(arguments.jobs, 3))

    def launch(run):
        mode, corner = run
        name = f"{mode}_{corner}"
        signoff_corner = SIGNOFF_CORNER[corner]
        environment = dict(os.environ,
                           FLAT_MODE=mode,
                           FLAT_CORNER=corner,
                           FLAT_SLICE_NETLIST=str(Path(arguments.slice_netlist).resolve()),
                           FLAT_SLICE_SPEF=str(Path(arguments.slice_spef.format(corner=signoff_corner)).resolve()),
                           FLAT_TOP_NETLIST=str(Path(top_netlist).resolve()),
                           FLAT_TOP_SPEF=str(Path(top_spef_pattern.format(corner=signoff_corner)).resolve()),
                           FLAT_TOP_ESTIMATE="1" if estimate else "0",
                           FLAT_REPORT_DIR=str(report))
        (report / f"{name}.json").unlink(missing_ok=True)
        print(f"flat_timing: {name} started", flush=True)
        code, seconds = run_session([arguments.layout_exe, "-exit", "-no_init", "-threads", "1",
                                     str(SCRIPTS / "flat_timing.tcl")],
                                    environment, report / f"{name}.log", arguments.timeout)
        print(f"flat_timing: {name} ended with exit {code} in {seconds:.0f} s", flush=True)
        return name, code, seconds

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(launch, runs))

    # Collect each session's figures
    summary = {"top_parasitics": "placement estimate" if estimate else "extracted", "runs": {}}
    failed = False
    for name, code, seconds in results:
        path = report / f"{name}.json"
        entry = {"exit": code, "seconds": round(seconds, 1)}
        if code not in (0, 1) or not path.is_file():
            entry["verdict"] = "CANNOT RUN"
            failed = True
        else:
            figures = json.loads(path.read_text())
            entry.update(figures)
            if figures["verdict"] != "PASS" or code != 0:
                failed = True
        summary["runs"][name] = entry

    text = summary_text(summary)
    print(text)
    (report / "summary.txt").write_text(text + "\n")
    (report / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"flat_timing: wrote {report / 'summary.txt'} and summary.json")
    print(f"flat_timing: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def summary_text(summary):
    lines = [f"Flat timing of pdcp_top with its slices (top parasitics: {summary['top_parasitics']})", ""]
    lines.append(f"{'run':<12} {'verdict':<10} {'check':<6} {'worst ps':>9} {'seconds':>8}  worst path")
    for name, run in summary["runs"].items():
        if run["verdict"] == "CANNOT RUN":
            lines.append(f"{name:<12} {'CANNOT RUN':<10} {'':<6} {'':>9} {run['seconds']:>8.0f}  exit {run['exit']}")
            continue
        worst = run["worst"]
        mark = " (estimate)" if worst["estimate"] else ""
        lines.append(f"{name:<12} {run['verdict']:<10} {run['check']:<6} {worst['slack']:>+9.1f} "
                     f"{run['seconds']:>8.0f}  {worst['start']} -> {worst['end']}{mark}")

    lines += ["", "Slack at each slice place (ps): into, inside, out of"]
    for name, run in summary["runs"].items():
        if run["verdict"] == "CANNOT RUN":
            continue
        lines.append(f"  {name}")
        for place, figures in run["places"].items():
            cells = []
            for kind in ("into", "inside", "out"):
                path = figures[kind]
                cells.append(f"{path['slack']:+8.1f}{'*' if path['estimate'] else ' '}")
            lines.append(f"    {place:<20} {' '.join(cells)}   margin {figures['margin']:+.1f}")

    lines += ["", "Clock insertion (ps), midway between early and late arrival"]
    lines.append(f"  {'run':<12} {'clock':<9} {'pins':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6} "
                 f"{'hub-to-slice':>13}")
    for name, run in summary["runs"].items():
        if run["verdict"] == "CANNOT RUN":
            continue
        for clock, figures in run["clocks"].items():
            offsets = [abs(entry["offset"]) for entry in figures["slices"].values()]
            offset = f"{max(offsets):.1f}" if offsets else "-"
            lines.append(f"  {name:<12} {clock:<9} {figures['pins']:>6} {figures['min']:>7.1f} "
                         f"{figures['mean']:>7.1f} {figures['max']:>7.1f} {figures['skew']:>6.1f} {offset:>13}")

    limits = next((run["limits"] for run in summary["runs"].values() if "limits" in run), None)
    if limits:
        lines += ["", f"Limits: insertion {limits['insertion']['clk_core']:.0f} ps on clk_core and "
                      f"{limits['insertion']['clk_axil']:.0f} ps on clk_axil, skew {limits['skew']:.0f} ps, "
                      f"hub-to-slice {limits['hub_to_slice']:.0f} ps, slack at least 0."]
    lines.append("* rests on a typical-only SRAM view (estimate)")
    failures = [f"{name}: {failure}" for name, run in summary["runs"].items() for failure in run.get("failures", [])]
    if failures:
        lines += ["", "Failures:"] + [f"  {failure}" for failure in failures]
    notes = sorted({note for run in summary["runs"].values() for note in run.get("notes", [])})
    if notes:
        lines += ["", "Notes:"] + [f"  {note}" for note in notes]
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
