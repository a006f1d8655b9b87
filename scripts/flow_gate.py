#!/usr/bin/env python3
# Layout flow gate

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGNS = {"slice": "pdcp_slice", "top": "pdcp_top"}
STAGES = ["3_place", "4_cts", "5_route", "6_final"]
ROUTED = {"5_route", "6_final"}
TIMING_REPORTS = {
    "3_place": "3_detailed_place.rpt",
    "4_cts": "4_cts_final.rpt",
    "5_route": "5_global_route.rpt",
    "6_final": "6_finish.rpt",
}
DRC_REPORT = "5_route_drc.rpt"
MODES = ["func", "shift"]
SHOWN = 10
RUN_LIMIT_S = 1800


def say(text):
    print(text, flush=True)


def stop(reason):
    say(f"flow gate: FAIL, {reason}")
    say("0 passed, 1 failed")
    return 1


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


class Verdicts:
    def __init__(self, design, rows):
        self.design = design
        self.rows = rows
        self.passed = 0
        self.failed = 0
        self.unlisted = 0
        self.failed_keys = set()

    def key(self, item):
        return f"flow-{self.design}:{item}"

    def row_for(self, key):
        for pattern, reason in self.rows:
            if fnmatch.fnmatchcase(key, pattern):
                return pattern, reason
        return None

    def judge(self, item, ok, figure, details=()):
        details = list(details)
        if ok:
            self.passed += 1
            say(f"{item}: PASS, {figure}")
        else:
            self.failed += 1
            self.failed_keys.add(self.key(item))
            row = self.row_for(self.key(item))
            if row:
                say(f"{item}: FAIL, {figure} (pending as {row[0]}: {row[1]})")
            else:
                self.unlisted += 1
                say(f"{item}: FAIL, {figure}")
        for line in details[:SHOWN]:
            say(f"    {line}")
        if len(details) > SHOWN:
            say(f"    and {len(details) - SHOWN} more")

    def skip(self, item, reason):
        say(f"{item}: not judged, {reason}")


def read_pending(path):
    rows = []
    if not path.is_file():
        return None
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        rows.append((fields[0], fields[1] if len(fields) > 1 else ""))
    return rows


# Ask the stock flow for the level's settings, so that the gate reads the
# same libraries, LEFs and constraints as the flow.
def flow_settings(level, flow_home, flow_work):
    names = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "SLOW_LIB_FILES", "SDC_FILE",
             "RESULTS_DIR", "REPORTS_DIR", "LOG_DIR", "PLATFORM_DIR"]
    command = ["make", "--no-print-directory", "-f", str(flow_home / "Makefile"),
               f"DESIGN_CONFIG={ROOT / 'flow' / level / 'config.mk'}",
               f"WORK_HOME={flow_work / level}"] + [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    settings = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^([A-Z_]+): ?(.*)$", line)
        if match and match.group(1) in names:
            settings[match.group(1)] = match.group(2).split()
    missing = [name for name in names if name not in settings]
    if result.returncode or missing:
        raise RuntimeError(f"the flow's make gave no {' '.join(missing) or 'answer'} "
                           f"(exit {result.returncode}): {result.stderr.strip()[-300:]}")
    return settings


def tcl_list(words):
    return "{" + " ".join("{" + str(word) + "}" for word in words) + "}"


def probe_script(layout, settings, sdc, stage, layout_checks):
    lines = ["# Flow gate probe", "", "# Read the layout"]
    if layout.suffix == ".def":
        lines += [
            f"read_lef {{{settings['TECH_LEF'][0]}}}",
            f"foreach lef {tcl_list(settings['SC_LEF'] + settings['ADDITIONAL_LEFS'])} {{",
            "  read_lef $lef",
            "}",
            f"read_def {{{layout}}}",
        ]
    else:
        lines += [f"read_db {{{layout}}}"]
    lines += [
        f"foreach library {tcl_list(settings['SLOW_LIB_FILES'])} {{",
        "  read_liberty $library",
        "}",
        "",
        "# Read the constraints, as sign-off reads them",
        f"set ::clock_tree_built {0 if stage == '3_place' else 1}",
        'puts "gate: sdc begin"',
        f"if {{[catch {{read_sdc {{{sdc}}}}} message]}} {{",
        '  puts "gate: sdc error [string map {"\\n" " "} $message]"',
        "}",
        'puts "gate: sdc end"',
        "",
        "# List unconstrained endpoints",
        'puts "gate: unconstrained begin"',
        "check_setup -verbose -unconstrained_endpoints",
        'puts "gate: unconstrained end"',
        "",
        "# Time the mode at the slow corner, with wires estimated from the placement",
        f"source {{{settings['PLATFORM_DIR'][0]}/setRC.tcl}}",
        "estimate_parasitics -placement",
        'puts "gate: setup [sta::format_time [sta::worst_slack_cmd max] 3]"',
        'puts "gate: hold [sta::format_time [sta::worst_slack_cmd min] 3]"',
    ]

    if layout_checks:
        lines += [
            "",
            "# Report the die and the macros",
            "set block [ord::get_db_block]",
            "set tech [ord::get_db_tech]",
            "set die [$block getDieArea]",
            'puts "gate: die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"',
            "set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]",
            'puts "gate: grid $grid"',
            "foreach inst [$block getInsts] {",
            "  if {![[$inst getMaster] isBlock]} continue",
            "  set box [$inst getBBox]",
            '  puts "gate: macro [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus]'
            ' [$box xMin] [$box yMin] [$box xMax] [$box yMax]"',
            "}",
            "",
            "# Walk the supply pins of every instance",
            "set supply_pins 0",
            "set supply_open 0",
            "foreach inst [$block getInsts] {",
            "  foreach iterm [$inst getITerms] {",
            "    set kind [[$iterm getMTerm] getSigType]",
            "    if {$kind ni {POWER GROUND}} continue",
            "    incr supply_pins",
            "    set net [$iterm getNet]",
            '    if {$net ne "NULL" && [$net getSigType] eq $kind} continue',
            "    incr supply_open",
            f"    if {{$supply_open <= {SHOWN}}} {{",
            '      set name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]',
            '      puts "gate: supply_open [$inst getName]/[[$iterm getMTerm] getName] $kind on $name"',
            "    }",
            "  }",
            "}",
            'puts "gate: supply_pins $supply_pins $supply_open"',
        ]
    if layout_checks and stage in ROUTED:
        lines += [
            "",
            "# Find signal nets that join pins and have no wire",
            "set routable 0",
            "set unrouted 0",
            "foreach net [$block getNets] {",
            "  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue",
            "  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue",
            "  incr routable",
            '  if {[$net getWire] ne "NULL"} continue',
            "  incr unrouted",
            f"  if {{$unrouted <= {SHOWN}}} {{",
            '    puts "gate: unrouted [$net getName]"',
            "  }",
            "}",
            'puts "gate: nets $routable $unrouted"',
        ]

    lines += ["", 'puts "gate: done"', ""]
    return "\n".join(lines)


def run_probe(tool, script, log, mode, threads):
    environment = os.environ.copy()
    environment["SIGNOFF_MODE"] = mode
    # The flow frees the scan pins with SDC_SCAN_FREE; the gate reads the
    # constraints as sign-off does, with both held.
    for name in ("SDC_SCAN_FREE", "SDC_WITHOUT_DRIVERS"):
        environment.pop(name, None)
    command = [tool, "-exit", "-no_init", "-threads", str(threads), str(script)]
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", env=environment,
                                timeout=RUN_LIMIT_S, cwd=script.parent)
    except FileNotFoundError:
        return None, f"{tool} is not installed"
    except subprocess.TimeoutExpired:
        return None, f"{tool} ran past {RUN_LIMIT_S} s"
    log.write_text(result.stdout)
    lines = result.stdout.splitlines()
    if result.returncode or "gate: done" not in lines:
        last = ([line.strip() for line in lines if line.strip()] or ["no output"])[-1]
        return None, f"{tool} stopped (exit {result.returncode}): {last} (log {log})"
    say(f"  mode {mode}: read in {time.time() - start:.0f} s, log {log}")
    return lines, None


def between(lines, name):
    begin, end = f"gate: {name} begin", f"gate: {name} end"
    if begin not in lines or end not in lines:
        return None
    return lines[lines.index(begin) + 1:lines.index(end)]


def tagged(lines, tag):
    prefix = f"gate: {tag} "
    return [line[len(prefix):] for line in lines if line.startswith(prefix)]


def judge_constraints(verdicts, runs):
    unmatched, unconstrained, figures = [], [], []
    unmatched_ok = unconstrained_ok = True
    for mode, (lines, problem) in runs.items():
        if lines is None:
            unmatched.append(f"{mode}: {problem}")
            unconstrained.append(f"{mode}: {problem}")
            figures.append(f"{mode} not read")
            unmatched_ok = unconstrained_ok = False
            continue

        sdc = between(lines, "sdc")
        if sdc is None:
            sdc = ["gate: sdc error the constraints were not read"]
        for line in sdc:
            if line.startswith("gate: sdc error"):
                unmatched.append(f"{mode}: {line[len('gate: sdc error '):]}")
                unmatched_ok = False
            elif re.search(r"STA-\d+\].*(not found|no valid objects|does nothing|is empty)", line):
                unmatched.append(f"{mode}: {line.strip()}")
                unmatched_ok = False

        # check_setup prints nothing when every endpoint is constrained
        block = between(lines, "unconstrained")
        if block is None:
            block = ["the endpoint check did not run"]
        endpoints, names = 0, []
        for line in block:
            match = re.match(r"^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.", line)
            if match:
                endpoints = int(match.group(1))
            elif line.startswith("  ") and line.strip():
                names.append(f"{mode}: {line.strip()}")
            elif line.strip():
                names.append(f"{mode}: unread line: {line.strip()}")
                unconstrained_ok = False
        if endpoints:
            unconstrained_ok = False
        figures.append(f"{endpoints} in {mode}")
        unconstrained += names

    verdicts.judge("unmatched", unmatched_ok,
                   "every constraint matches" if unmatched_ok else count(len(unmatched), "finding"),
                   unmatched)
    verdicts.judge("unconstrained", unconstrained_ok,
                   "unconstrained endpoints: " + ", ".join(figures), unconstrained)


def judge_macros(verdicts, lines):
    die = [int(value) for value in tagged(lines, "die")[0].split()]
    grid = int(tagged(lines, "grid")[0])
    macros = []
    for line in tagged(lines, "macro"):
        fields = line.split()
        name = " ".join(fields[:-6])
        master, status = fields[-6], fields[-5]
        box = [int(value) for value in fields[-4:]]
        macros.append((name, master, status, box))

    faults = []
    for name, master, status, box in macros:
        if status not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            faults.append(f"{name} ({master}) is {status}")
            continue
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            faults.append(f"{name} ({master}) at {box} reaches outside the die {die}")
        if any(value % grid for value in box):
            faults.append(f"{name} ({master}) at {box} is off the {grid}-unit manufacturing grid")
    for index, (name, _, _, box) in enumerate(macros):
        for other, _, _, other_box in macros[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                faults.append(f"{name} overlaps {other}")

    verdicts.judge("macros", bool(macros) and not faults,
                   f"{count(len(macros), 'macro')}, {count(len(faults), 'fault')}" if macros else "no macro found",
                   faults)


def judge_supplies(verdicts, lines):
    pins, opened = (int(value) for value in tagged(lines, "supply_pins")[0].split())
    verdicts.judge("supplies", pins > 0 and opened == 0,
                   f"{count(pins, 'supply pin')}, {opened} not on their supply net",
                   tagged(lines, "supply_open"))


def judge_unrouted(verdicts, lines):
    nets, unrouted = (int(value) for value in tagged(lines, "nets")[0].split())
    verdicts.judge("unrouted", nets > 0 and unrouted == 0,
                   f"{count(nets, 'signal net')}, {unrouted} without a wire", tagged(lines, "unrouted"))


def report_sections(path):
    sections = {}
    parts = re.split(r"^=+\s*$", path.read_text(), flags=re.M)
    for part in parts:
        body = part.strip("\n").splitlines()
        if len(body) >= 2 and re.match(r"^-+$", body[1]):
            sections[body[0].strip()] = "\n".join(body[2:])
    return sections


def judge_timing(verdicts, report):
    if not report.is_file():
        for item in ("setup", "hold"):
            verdicts.judge(item, False, f"no report {report}")
        return
    sections = report_sections(report)

    setup = None
    for title, body in sections.items():
        if title.endswith("report_worst_slack"):
            match = re.search(r"worst slack max (\S+)", body)
            setup = float(match.group(1)) if match else None
    if setup is None:
        verdicts.judge("setup", False, f"no worst setup slack in {report}")
    else:
        verdicts.judge("setup", setup >= 0, f"worst slack {setup:g} ps in {report.name}")

    hold = None
    for title, body in sections.items():
        if title.endswith("report_checks -path_delay min"):
            found = re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", body, flags=re.M)
            hold = float(found[-1]) if found else None
    if hold is None:
        verdicts.judge("hold", False, f"no hold path in {report}")
    else:
        verdicts.judge("hold", hold >= 0, f"worst slack {hold:g} ps in {report.name}")


def judge_probe_timing(verdicts, runs):
    # The flow's own report after the tree predates the post-tree repair and
    # frees the scan pins, so the slack is measured in the probe, mode by mode.
    for item in ("setup", "hold"):
        figures, worst, ok = [], None, True
        for mode, (lines, problem) in runs.items():
            values = tagged(lines, item) if lines is not None else []
            if lines is None or len(values) != 1:
                ok = False
                figures.append(f"{mode}: not measured ({problem or 'no figure'})")
                continue
            try:
                slack = float(values[0]) * 1000.0 if "e" in values[0] else float(values[0])
            except ValueError:
                ok = False
                figures.append(f"{mode}: unreadable figure {values[0]}")
                continue
            figures.append(f"{mode} {slack:g} ps")
            worst = slack if worst is None else min(worst, slack)
        ok = ok and worst is not None and worst >= 0
        verdicts.judge(item, ok, "worst slack at the slow corner: " + ", ".join(figures))


def judge_drc(verdicts, report, log):
    if not report.is_file():
        verdicts.judge("drc", False, f"no router DRC report {report}")
        return
    text = report.read_text()
    violations = len(re.findall(r"^\s*violation type:", text, flags=re.M))
    if text.strip() and not violations:
        verdicts.judge("drc", False, f"{report} holds no violation that could be read")
        return
    kinds = {}
    for kind in re.findall(r"^\s*violation type:\s*(.*)$", text, flags=re.M):
        kinds[kind.strip()] = kinds.get(kind.strip(), 0) + 1
    details = [f"{number} {kind}" for kind, number in sorted(kinds.items(), key=lambda pair: -pair[1])]
    if log.is_file():
        counts = re.findall(r"Number of violations = (\d+)", log.read_text())
        if counts and int(counts[-1]) != violations:
            details.append(f"the router's log ends with {counts[-1]} violations")
    verdicts.judge("drc", violations == 0, f"{count(violations, 'violation')} in {report.name}", details)


def newest_stage(results):
    for stage in reversed(STAGES):
        if (results / f"{stage}.odb").is_file() or (results / f"{stage}.def").is_file():
            return stage
    return None


def main():
    parser = argparse.ArgumentParser(description="Judge a level's layout flow outputs for CI.")
    parser.add_argument("--level", required=True, choices=sorted(DESIGNS))
    parser.add_argument("--stage", choices=STAGES, help="stage to judge (default: the newest reached)")
    parser.add_argument("--flow-work", type=Path, default=ROOT / "build" / "flow")
    parser.add_argument("--flow-home", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    parser.add_argument("--work", type=Path, help="folder for the probe scripts and logs")
    parser.add_argument("--def", dest="def_file", type=Path, help="layout to read instead of the stage's")
    parser.add_argument("--sdc", type=Path, help="constraints to read instead of the level's")
    parser.add_argument("--report", type=Path, help="timing report to read instead of the stage's")
    parser.add_argument("--drc-report", type=Path, help="router DRC report to read instead of the flow's")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD_EXE", "openroad"),
                        help="OpenROAD executable that reads the layout (default: $OPENROAD_EXE or openroad)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if args.def_file and not args.stage:
        parser.error("--def needs --stage")

    design = DESIGNS[args.level]
    work = (args.work or ROOT / "build" / "gate" / args.level).resolve()
    work.mkdir(parents=True, exist_ok=True)

    rows = read_pending(args.pending)
    if rows is None:
        return stop(f"no pending list {args.pending}")
    verdicts = Verdicts(design, rows)

    # Find the stage and the layout
    try:
        settings = flow_settings(args.level, args.flow_home, args.flow_work.resolve())
    except (OSError, RuntimeError) as error:
        return stop(str(error))
    results = Path(settings["RESULTS_DIR"][0])
    reports = Path(settings["REPORTS_DIR"][0])
    logs = Path(settings["LOG_DIR"][0])
    stage = args.stage or newest_stage(results)
    if stage is None:
        return stop(f"{design} has no database of {', '.join(STAGES)} in {results}")
    layout = args.def_file
    if layout is None:
        odb, def_file = results / f"{stage}.odb", results / f"{stage}.def"
        fresh_def = def_file.is_file() and (not odb.is_file() or def_file.stat().st_mtime >= odb.stat().st_mtime)
        layout = def_file if fresh_def else odb
    sdc = args.sdc or Path(settings["SDC_FILE"][0])
    say(f"flow gate: {design} at {stage}, layout {layout}, constraints {sdc}, read by {args.openroad}")
    for path in (layout, sdc):
        if not path.is_file():
            return stop(f"{path} does not exist")

    # Read the layout once in each mode
    runs = {}
    for mode in MODES:
        script = work / f"probe_{mode}.tcl"
        layout_checks = mode == MODES[0]
        script.write_text(probe_script(layout.resolve(), settings, sdc.resolve(), stage, layout_checks))
        runs[mode] = run_probe(args.openroad, script, work / f"probe_{mode}.log", mode, args.threads)

    # Judge each item
    judge_constraints(verdicts, runs)
    layout_lines, problem = runs[MODES[0]]
    layout_items = ["macros", "supplies"] + (["unrouted"] if stage in ROUTED else [])
    if layout_lines is None:
        for item in layout_items:
            verdicts.judge(item, False, f"not read: {problem}")
    else:
        try:
            judge_macros(verdicts, layout_lines)
            judge_supplies(verdicts, layout_lines)
            if stage in ROUTED:
                judge_unrouted(verdicts, layout_lines)
        except (IndexError, ValueError) as error:
            verdicts.judge("layout", False, f"probe output could not be read ({error})")
    if stage not in ROUTED:
        verdicts.skip("unrouted", f"{stage} is before routing")

    if stage in ROUTED:
        judge_drc(verdicts, args.drc_report or reports / DRC_REPORT, logs / "5_2_route.log")
    else:
        verdicts.skip("drc", f"{stage} is before routing")

    if args.report:
        judge_timing(verdicts, args.report)
    else:
        judge_probe_timing(verdicts, runs)

    # Point out rows of this level that cover nothing
    for pattern, _ in rows:
        if pattern.startswith(f"flow-{design}:") and not any(
                fnmatch.fnmatchcase(key, pattern) for key in verdicts.failed_keys):
            say(f"note: {args.pending} row {pattern} covers nothing that failed")

    if verdicts.failed > verdicts.unlisted:
        say(f"listed in {args.pending}: {verdicts.failed - verdicts.unlisted} of {count(verdicts.failed, 'failure')}")
    say(f"{verdicts.passed} passed, {verdicts.failed} failed")
    return 1 if verdicts.unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
