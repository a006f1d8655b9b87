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
DRC_REPORT = "5_route_drc.rpt"
ECO_DRC_REPORT = "5_eco_drc.rpt"
MODES = ["func", "shift"]
FLOW_VIEW = "flow"
SHOWN = 10
RUN_LIMIT_S = 1800

# Where the flow prints its own timing of each stage's final database, in
# order of preference. After placement and after the tree, the stage's report
# predates the hook's repair, so the hook's closing lines in the log come
# first. The ECO prints its own figures.
FLOW_FIGURES = {
    "3_place": [("logs", "3_5_place_dp.log"), ("reports", "3_detailed_place.rpt")],
    "4_cts": [("logs", "4_1_cts.log")],
    "5_route": [("results", "5_4_eco.log")],
    "6_final": [("reports", "6_finish.rpt")],
}

# Worst slack that the gate and the flow may differ by (ps), on the same
# database, constraints, corners and parasitics. Reports round to 0.01 ps and
# the ECO's log to 0.1 ps.
TOLERANCE_PS = 1.0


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
    names = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "CORNERS", "SLOW_LIB_FILES", "FAST_LIB_FILES",
             "SDC_FILE", "SDC_SCAN_FREE", "LAYER_PARASITICS_FILE", "RESULTS_DIR", "REPORTS_DIR",
             "LOG_DIR", "PLATFORM_DIR"]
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


def parasitics_lines(parasitics):
    kind, path = parasitics
    if kind == "spef":
        return [f"read_spef {{{path}}}"]
    if kind == "estimate":
        return [f"source {{{path}}}", "estimate_parasitics -placement"]
    return ["# none found"]


def probe_script(layout, settings, sdc, stage, parasitics, layout_checks, constraints_first=False):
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

    lines += ["", "# Read each corner's libraries, as the flow does"]
    corners = settings["CORNERS"]
    if corners:
        lines += [f"define_corners {' '.join(corners)}"]
        for corner in corners:
            lines += [
                f"foreach library {tcl_list(settings[corner.upper() + '_LIB_FILES'])} {{",
                f"  read_liberty -corner {corner} $library",
                "}",
            ]
    else:
        lines += [
            f"foreach library {tcl_list(settings['SLOW_LIB_FILES'])} {{",
            "  read_liberty $library",
            "}",
        ]

    # The port budgets pick their reference register from the clock arrivals
    # when the constraints are read, so sign-off prices the wires first. The
    # constraints then set the port loads, which take effect once the
    # parasitics are read again. The ECO reads the constraints first.
    constraints = [
        "",
        "# Read the constraints",
        f"set ::clock_tree_built {0 if stage == '3_place' else 1}",
        'puts "gate: sdc begin"',
        f"if {{[catch {{read_sdc {{{sdc}}}}} message]}} {{",
        '  puts "gate: sdc error [string map {"\\n" " "} $message]"',
        "}",
        'puts "gate: sdc end"',
    ]
    if constraints_first:
        lines += constraints + ["", "# Price the wires"] + parasitics_lines(parasitics)
    else:
        lines += ["", "# Price the wires"] + parasitics_lines(parasitics) + constraints
        lines += ["", "# Price the wires again under the port loads"] + parasitics_lines(parasitics)
    lines += [
        "",
        "# Time every corner",
        'puts "gate: setup [sta::format_time [sta::worst_slack_cmd max] 3]"',
        'puts "gate: hold [sta::format_time [sta::worst_slack_cmd min] 3]"',
    ]

    if parasitics[0] == "spef":
        lines += [
            "",
            "# List driven nets that the SPEF leaves out",
            "sta::redirect_string_begin",
            "report_parasitic_annotation -report_unannotated",
            "set annotation [sta::redirect_string_end]",
            "set unannotated 0",
            "set drivers -1",
            "set output_ports [dict create]",
            "foreach port [all_outputs] {",
            "  dict set output_ports [get_full_name $port] 1",
            "}",
            'foreach line [split $annotation "\\n"] {',
            "  if {[regexp {^Found (\\d+) unannotated drivers} $line -> found]} {",
            "    if {$drivers < 0} {",
            "      set drivers $found",
            "    }",
            "    continue",
            "  }",
            "  if {![regexp {^ (\\S+)$} $line -> name]} continue",
            "  set pin [get_pins -quiet $name]",
            '  if {$pin ne ""} {',
            "    set net [get_nets -quiet -of_objects $pin]",
            "  } else {",
            "    set net [get_nets -quiet $name]",
            "  }",
            "  # An output pin that drives nothing has no net, which some builds give as NULL",
            '  if {$net in {"" NULL}} continue',
            '  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]',
            "  set outputs [dict exists $output_ports [get_full_name $net]]",
            "  if {[llength $loads] + $outputs == 0} continue",
            "  incr unannotated",
            f"  if {{$unannotated <= {SHOWN}}} {{",
            '    puts "gate: unannotated [get_full_name $net] from $name"',
            "  }",
            "}",
            'puts "gate: annotation $drivers $unannotated"',
        ]

    lines += [
        "",
        "# List unconstrained endpoints",
        'puts "gate: unconstrained begin"',
        "check_setup -verbose -unconstrained_endpoints",
        'puts "gate: unconstrained end"',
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


def run_probe(tool, script, log, view, threads, settings):
    environment = os.environ.copy()
    environment["PLATFORM_DIR"] = settings["PLATFORM_DIR"][0]
    for name in ("SIGNOFF_MODE", "SDC_SCAN_FREE", "SDC_WITHOUT_DRIVERS"):
        environment.pop(name, None)
    # The modes read the constraints as sign-off does, with the scan pins
    # held. The flow's own view frees them where the level's settings do.
    if view == FLOW_VIEW:
        if settings["SDC_SCAN_FREE"]:
            environment["SDC_SCAN_FREE"] = settings["SDC_SCAN_FREE"][0]
    else:
        environment["SIGNOFF_MODE"] = view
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
    say(f"  {view}: read in {time.time() - start:.0f} s, log {log}")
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


def flow_figures(path):
    text = path.read_text(errors="replace")
    figures = {}
    eco = re.findall(r"^eco: (?:before|after round \d+), setup (\S+) ps, hold (\S+) ps", text, flags=re.M)
    if eco:
        figures["setup"], figures["hold"] = (float(value) for value in eco[-1])
        return figures

    setup = re.findall(r"^worst slack max (\S+)", text, flags=re.M)
    hold = re.findall(r"^worst slack min (\S+)", text, flags=re.M)
    if setup:
        figures["setup"] = float(setup[-1])
    if hold:
        figures["hold"] = float(hold[-1])
    else:
        for title, body in report_sections(path).items():
            if title.endswith("report_checks -path_delay min"):
                found = re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", body, flags=re.M)
                if found:
                    figures["hold"] = float(found[-1])
    return figures


def probe_slack(lines, item):
    values = tagged(lines, item)
    if len(values) != 1:
        raise ValueError(f"{len(values)} {item} figures")
    return float(values[0]) * 1000.0 if "e" in values[0] else float(values[0])


def judge_probe_timing(verdicts, runs):
    for item in ("setup", "hold"):
        figures, worst, ok = [], None, True
        for mode, (lines, problem) in runs.items():
            if lines is None:
                ok = False
                figures.append(f"{mode}: not measured ({problem})")
                continue
            try:
                slack = probe_slack(lines, item)
            except ValueError as error:
                ok = False
                figures.append(f"{mode}: not read ({error})")
                continue
            figures.append(f"{mode} {slack:g} ps")
            worst = slack if worst is None else min(worst, slack)
        ok = ok and worst is not None and worst >= 0
        verdicts.judge(item, ok, "worst slack at every corner: " + ", ".join(figures))


def judge_parasitics(verdicts, runs, parasitics, problem):
    if problem:
        verdicts.judge("parasitics", False, problem)
        return
    kind, path = parasitics
    if kind != "spef":
        verdicts.judge("parasitics", True, f"estimated from the placement, priced by {path}")
        return
    faults, figures = [], []
    for view, (lines, run_problem) in runs.items():
        if lines is None:
            faults.append(f"{view}: not read ({run_problem})")
            continue
        counts = tagged(lines, "annotation")
        if len(counts) != 1 or int(counts[0].split()[0]) < 0:
            faults.append(f"{view}: the annotation report could not be read")
            continue
        unannotated = int(counts[0].split()[1])
        figures.append(unannotated)
        if unannotated:
            faults.append(f"{view}: {count(unannotated, 'driven net')} without parasitics")
            faults += [f"{view}: {line}" for line in tagged(lines, "unannotated")]
    verdicts.judge("parasitics", not faults, f"{path}, " + (
        f"{count(max(figures), 'driven net')} without parasitics" if figures else "not read"), faults)


def judge_agreement(verdicts, run, source, tolerance):
    lines, problem = run
    if source is None or not source.is_file():
        verdicts.judge("agreement", False, f"no flow timing to compare with ({source or 'none found'})")
        return
    if lines is None:
        verdicts.judge("agreement", False, f"the flow's view was not timed ({problem})")
        return
    try:
        flow = flow_figures(source)
    except (OSError, ValueError) as error:
        verdicts.judge("agreement", False, f"{source} could not be read ({error})")
        return
    if "setup" not in flow:
        verdicts.judge("agreement", False, f"no worst setup slack in {source}")
        return
    details, ok = [], True
    for item in ("setup", "hold"):
        if item not in flow:
            details.append(f"{item}: {source.name} gives no figure")
            continue
        try:
            gate = probe_slack(lines, item)
        except ValueError as error:
            ok = False
            details.append(f"{item}: not read ({error})")
            continue
        gap = gate - flow[item]
        ok = ok and abs(gap) <= tolerance
        details.append(f"{item}: gate {gate:.2f} ps, flow {flow[item]:.2f} ps, off by {gap:+.2f} ps")
    verdicts.judge("agreement", ok, f"the flow's view against {source.name}, within {tolerance:g} ps", details)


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


def stage_spef(stage, results):
    if stage == "6_final":
        spef, odb = results / "6_final.spef", results / "6_final.odb"
        if not spef.is_file():
            return None, f"no SPEF {spef} for {stage}"
        if odb.is_file() and spef.stat().st_mtime < odb.stat().st_mtime:
            return None, f"{spef} is older than {odb.name}, so it belongs to another layout"
        return spef, None

    # The ECO writes 5_route.odb again and names each SPEF that it reads in
    # its log. The last one belongs to its result.
    log, start = results / "5_4_eco.log", results / "5_3_fillcell.odb"
    if not log.is_file() or (start.is_file() and log.stat().st_mtime < start.stat().st_mtime):
        return None, f"the ECO has not run on {start.name}, so no SPEF belongs to {stage}"
    named = re.findall(r"^eco: parasitics of \S+ from the open extraction \((.+)\)$",
                       log.read_text(errors="replace"), flags=re.M)
    if not named:
        return None, f"the ECO wrote no SPEF ({log} names none), so {stage} cannot be timed on its wires"
    spef = results / Path(named[-1]).name
    if not spef.is_file():
        return None, f"no SPEF {spef}, which {log.name} names last"
    if start.is_file() and spef.stat().st_mtime < start.stat().st_mtime:
        return None, f"{spef} is older than {start.name}, so it belongs to another layout"
    return spef, None


def flow_source(stage, results, reports, logs):
    folders = {"results": results, "reports": reports, "logs": logs}
    found = None
    for folder, name in FLOW_FIGURES[stage]:
        path = folders[folder] / name
        if path.is_file():
            found = found or path
            if "setup" in flow_figures(path):
                return path
    return found


def router_report(given, reports, logs):
    if given:
        return given, logs / "5_2_route.log"
    # The ECO routes again and writes a report of its own
    route, eco = reports / DRC_REPORT, reports / ECO_DRC_REPORT
    if eco.is_file() and (not route.is_file() or eco.stat().st_mtime >= route.stat().st_mtime):
        return eco, logs / "5_4_eco.log"
    return route, logs / "5_2_route.log"


def main():
    parser = argparse.ArgumentParser(description="Judge a level's layout flow outputs for CI.")
    parser.add_argument("--level", required=True, choices=sorted(DESIGNS))
    parser.add_argument("--stage", choices=STAGES, help="stage to judge (default: the newest reached)")
    parser.add_argument("--flow-work", type=Path, default=ROOT / "build" / "flow")
    parser.add_argument("--flow-home", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    parser.add_argument("--work", type=Path, help="folder for the probe scripts and logs")
    parser.add_argument("--def", dest="def_file", type=Path, help="layout to read instead of the stage's")
    parser.add_argument("--sdc", type=Path, help="constraints to read instead of the level's")
    parser.add_argument("--spef", type=Path, help="parasitics of a routed layout given by --def")
    parser.add_argument("--report", type=Path,
                        help="the flow's timing report or log to compare with, instead of the stage's")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS,
                        help=f"most that the gate's worst slack may differ from the flow's (ps, default {TOLERANCE_PS:g})")
    parser.add_argument("--drc-report", type=Path, help="router DRC report to read instead of the flow's")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD_EXE", "openroad"),
                        help="OpenROAD executable that reads the layout (default: $OPENROAD_EXE or openroad)")
    parser.add_argument("--threads", type=int, default=3)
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

    # Find the parasitics that the flow timed this stage on
    problem = None
    if stage not in ROUTED:
        rc = settings["LAYER_PARASITICS_FILE"] or [f"{settings['PLATFORM_DIR'][0]}/setRC.tcl"]
        parasitics = ("estimate", Path(rc[0]))
    elif args.def_file:
        parasitics = ("spef", args.spef)
        if args.spef is None:
            problem = f"no SPEF given for {layout.name} at the routed stage {stage}"
    else:
        spef, problem = stage_spef(stage, results)
        parasitics = ("spef", spef)
    if parasitics[1] is not None and not problem and not parasitics[1].is_file():
        problem = f"{parasitics[1]} does not exist"
    if problem:
        parasitics = ("none", None)
    else:
        parasitics = (parasitics[0], parasitics[1].resolve())
        say(f"  parasitics: {parasitics[1]}")

    # The flow's stages write the constraints as they read them, with each
    # port budget's reference register fixed where that stage chose it. The
    # ECO reads the level's own again.
    flow_sdc = results / f"{stage}.sdc"
    if args.def_file or args.sdc or stage == "5_route" or not flow_sdc.is_file():
        flow_sdc = sdc
    say(f"  constraints of the flow's view: {flow_sdc}")

    # Read the layout once in each mode, and once as the flow reads it
    runs = {}
    for view in MODES + [FLOW_VIEW]:
        script = work / f"probe_{view}.tcl"
        layout_checks = view == MODES[0]
        view_sdc = flow_sdc if view == FLOW_VIEW else sdc
        constraints_first = view == FLOW_VIEW and stage == "5_route"
        script.write_text(probe_script(layout.resolve(), settings, view_sdc.resolve(), stage, parasitics,
                                       layout_checks, constraints_first))
        runs[view] = run_probe(args.openroad, script, work / f"probe_{view}.log", view, args.threads, settings)
    modes = {view: runs[view] for view in MODES}

    # Judge each item
    judge_constraints(verdicts, modes)
    layout_lines, run_problem = runs[MODES[0]]
    layout_items = ["macros", "supplies"] + (["unrouted"] if stage in ROUTED else [])
    if layout_lines is None:
        for item in layout_items:
            verdicts.judge(item, False, f"not read: {run_problem}")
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
        judge_drc(verdicts, *router_report(args.drc_report, reports, logs))
    else:
        verdicts.skip("drc", f"{stage} is before routing")

    judge_parasitics(verdicts, runs, parasitics, problem)
    if problem:
        for item in ("setup", "hold", "agreement"):
            verdicts.judge(item, False, f"not timed: {problem}")
    else:
        judge_probe_timing(verdicts, modes)
        judge_agreement(verdicts, runs[FLOW_VIEW], args.report or flow_source(stage, results, reports, logs),
                        args.tolerance)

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
