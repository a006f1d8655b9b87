#!/usr/bin/env python3
"""Load the hand-off views of one level and time them against its sign-off"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "views_check.tcl"

# Corner names of the sign-off's figures
SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views", help="folder that make views fills")
    parser.add_argument("--design", default="pdcp_top")
    parser.add_argument("--configuration", help="sign-off configuration of the report, such as an ECO's (default: the design)")
    parser.add_argument("--macro-libs", nargs="*", default=["{views}/pdcp_slice_{corner}.lib"],
                        help="Liberty views of the macros that the netlist holds; {views} and {corner} are filled in")
    parser.add_argument("--report", default="build/signoff/pdcp_top/report.json",
                        help="the sign-off's report of the same layout")
    parser.add_argument("--out", default="build/views_check")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--tolerance-ps", type=float, default=2.0,
                        help="largest difference from the sign-off's worst slack; the two timers pick "
                             "different registers at the mean clock arrival, which moved port paths by 0.7 ps")
    parser.add_argument("--supply-layers", nargs="+", default=["M8", "M9"],
                        help="layers on which the LEF must give both supply pins")
    parser.add_argument("--obstruction-layers", nargs="+",
                        default=["M1", "M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--layout-exe", default=os.environ.get("LAYOUT_EXE", ""),
                        help="layout tool (default $LAYOUT_EXE)")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds per session")
    arguments = parser.parse_args()
    if not arguments.layout_exe:
        parser.error("set LAYOUT_EXE or give --layout-exe")
    return arguments


def cannot(message):
    print(f"views_check: cannot run: {message}", flush=True)
    sys.exit(2)


def run_session(arguments, name, settings, out):
    """Run the Tcl script once; return its JSON, or stop when it could not run."""
    result_path = out / f"{name}.json"
    result_path.unlink(missing_ok=True)
    log_path = out / f"{name}.log"
    environment = dict(os.environ, CHECK_OUT=str(result_path), CHECK_DESIGN=arguments.design, **settings)
    print(f"views_check: {name} started", flush=True)
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run([arguments.layout_exe, "-exit", "-no_init", "-threads", "1", str(SCRIPT)],
                                  env=environment, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=arguments.timeout, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    text = log_path.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("views_check:"):
            print(f"  {line}")
    errors = [line for line in text.splitlines() if re.match(r"\[ERROR", line)]

    # A stand-alone SDC must read without a warning, such as a name that
    # matches nothing
    reading = None
    for line in text.splitlines():
        if line.startswith("views_check: reading SDC"):
            reading = line
        elif line.startswith("views_check: read "):
            reading = None
        elif reading and re.match(r"\[WARNING", line):
            errors.append(f"{line} while {reading[len('views_check: '):]}")
    print(f"views_check: {name} ended with exit {code} in {time.monotonic() - start:.0f} s", flush=True)
    if errors:
        cannot(f"{name}: {errors[0]} (and {len(errors) - 1} more, {log_path})")
    if code != 0 or not result_path.is_file():
        cannot(f"{name} ended with exit {code} ({log_path})")
    return json.loads(result_path.read_text())


def netlist_ports(path):
    """Bit names of the top module's ports, from a flat netlist."""
    text = path.read_text()
    header = re.search(rf"^module\s+\S+\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not header:
        cannot(f"no module in {path}")
    ports = []
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", header.group(2), re.M):
        for name in (item.strip() for item in names.split(",")):
            if high:
                step = 1 if int(low) <= int(high) else -1
                ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            else:
                ports.append(name)
    if not ports:
        cannot(f"no ports in the first module of {path}")
    return set(ports)


def macro_libs(arguments, views, corner):
    paths = [Path(pattern.format(views=views, corner=corner)) for pattern in arguments.macro_libs]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        cannot(f"missing macro view {missing[0]}")
    return [str(path) for path in paths]


def check_abstract(arguments, facts, ports):
    """Return the failures of the LEF and Liberty views."""
    failures = []
    signal = {name: pin for name, pin in facts["pins"].items() if pin["type"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in facts["pins"].items() if pin["type"] in ("POWER", "GROUND")}
    missing = sorted(ports - set(signal))
    extra = sorted(set(signal) - ports)
    if missing or extra:
        failures.append(f"LEF pins differ from the netlist's ports: {len(missing)} missing "
                        f"({', '.join(missing[:5])}), {len(extra)} extra ({', '.join(extra[:5])})")
    off_edge = sorted(name for name, pin in signal.items() if not pin["on_edge"])
    if off_edge:
        failures.append(f"{len(off_edge)} LEF pins not on the edge ({', '.join(off_edge[:5])})")
    shapeless = sorted(name for name, pin in signal.items() if not pin["layers"])
    if shapeless:
        failures.append(f"{len(shapeless)} LEF pins without a shape ({', '.join(shapeless[:5])})")
    for kind in ("POWER", "GROUND"):
        pins = [pin for pin in supply.values() if pin["type"] == kind]
        layers = {layer for pin in pins for layer in pin["layers"]}
        lacking = [layer for layer in arguments.supply_layers if layer not in layers]
        if not pins or lacking:
            failures.append(f"no {kind.lower()} pin on {', '.join(lacking or arguments.supply_layers)}")
    lacking = [layer for layer in arguments.obstruction_layers if layer not in facts["obstructions"]]
    if lacking:
        failures.append(f"no obstruction on {', '.join(lacking)}")
    for library, view in facts["views"].items():
        pins = set(view["pins"])
        missing = sorted(ports - pins)
        if missing:
            failures.append(f"{library} lacks {len(missing)} ports ({', '.join(missing[:5])})")
    return failures


def main():
    arguments = parse_arguments()
    views = Path(arguments.views).resolve()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = arguments.design

    # Sign-off figures
    report_path = Path(arguments.report).resolve()
    if not report_path.is_file():
        cannot(f"no sign-off report {report_path}")
    try:
        report = json.loads(report_path.read_text())
        figures = report["figures"]
    except (ValueError, KeyError) as error:
        cannot(f"{report_path} has no figures ({error})")
    configuration = arguments.configuration or design
    if report.get("name") not in (None, configuration):
        cannot(f"{report_path} is the report of {report.get('name')}, not {configuration}")
    print(f"views_check: sign-off report of {report.get('name')}, verdict {report.get('verdict')}")

    # Views that the check reads
    def view(name):
        path = views / name
        if not path.is_file():
            cannot(f"missing view {path}")
        return path

    netlist = view(f"{design}.v")
    ports = netlist_ports(netlist)
    print(f"views_check: {design}.v has {len(ports)} port bits")

    # Load the LEF and Liberty views once
    abstract = run_session(arguments, "abstract", {
        "CHECK_TASK": "abstract",
        "CHECK_LEF": str(view(f"{design}.lef")),
        "CHECK_LIBS": " ".join(str(view(f"{design}_{corner}.lib")) for corner in ("slow", "typical", "fast")),
    }, out)
    failures = check_abstract(arguments, abstract, ports)
    for failure in failures:
        print(f"views_check: FAIL {failure}")
    if not failures:
        print(f"views_check: LEF and Liberty views load, with every port, supply pins on "
              f"{' and '.join(arguments.supply_layers)} and obstructions on "
              f"{arguments.obstruction_layers[0]} to {arguments.obstruction_layers[-1]}")

    # Time each mode and corner
    rows = []
    notes = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            facts = run_session(arguments, f"{mode}_{corner}", {
                "CHECK_TASK": "timing",
                "CHECK_MODE": mode,
                "CHECK_CORNER": corner,
                "CHECK_NETLIST": str(netlist),
                "CHECK_SPEF": str(view(f"{design}.spef")),
                "CHECK_SDC": str(view(f"sdc/{design}_{mode}_{corner}.sdc")),
                "CHECK_MACRO_LIBS": " ".join(macro_libs(arguments, views, corner)),
            }, out)
            for check, side in (("setup", "setup"), ("hold", "hold")):
                key = f"{check}_slack_{mode}_{SIGNOFF_CORNER[corner]}_ns"
                if key not in figures:
                    cannot(f"the sign-off report has no figure {key}")
                signoff = figures[key] * 1000.0
                ours = float(facts[side]["slack_ps"])
                difference = ours - signoff
                within = abs(difference) <= arguments.tolerance_ps
                rows.append((mode, corner, check, ours, signoff, difference, within, facts[side]))
                if facts.get(f"{side}_unchecked"):
                    path = facts[f"{side}_unchecked"]
                    notes.append(f"{mode} {corner} {check}: {float(path['slack_ps']):+.2f} ps to {path['end']}, "
                                 f"a pin without a clock check, which the sign-off does not time")
                if not within:
                    failures.append(f"{mode} {corner} {check}: {ours:+.2f} ps against the sign-off's "
                                    f"{signoff:+.2f} ps, {difference:+.2f} ps apart")
                    print(f"views_check: FAIL {failures[-1]}")

    # Summary
    lines = [f"Hand-off views of {design} against {report_path.name} (tolerance {arguments.tolerance_ps:g} ps)", ""]
    lines.append(f"{'mode':<6} {'corner':<6} {'check':<6} {'views ps':>9} {'sign-off ps':>12} {'difference':>11}  worst path")
    for mode, corner, check, ours, signoff, difference, within, path in rows:
        mark = "" if within else "  FAIL"
        lines.append(f"{mode:<6} {corner:<6} {check:<6} {ours:>+9.2f} {signoff:>+12.2f} {difference:>+11.2f}  "
                     f"{path['start']} -> {path['end']}{mark}")
    if notes:
        lines += ["", "Bounded by set_max_delay alone, and left out of the comparison:"]
        lines += [f"  {note}" for note in notes]
    if failures:
        lines += ["", "Failures:"] + [f"  {failure}" for failure in failures]
    text = "\n".join(lines)
    print(text)
    (out / "summary.txt").write_text(text + "\n")
    (out / "summary.json").write_text(json.dumps({
        "design": design, "report": str(report_path), "tolerance_ps": arguments.tolerance_ps,
        "abstract": abstract, "rows": [
            {"mode": mode, "corner": corner, "check": check, "views_ps": round(ours, 3),
             "signoff_ps": round(signoff, 3), "difference_ps": round(difference, 3), "within": within,
             "path": path} for mode, corner, check, ours, signoff, difference, within, path in rows],
        "unchecked": notes, "failures": failures}, indent=1) + "\n")
    print(f"views_check: {'FAIL' if failures else 'PASS'} {design}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
