#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "views_liberty_sta.tcl"
FUNC_SDC = ROOT / "constraints" / "mcp_func.sdc"
CORNERS = ("SS", "FF")
CLOCK = "clk_1g"
SESSION_SECONDS = 3600
# A model figure may differ from STA by the larger of these. The model writer and the timer
# compute the same paths, so a larger difference is a modelling fault, not rounding.
TOLERANCE_PS = 1.0
TOLERANCE_FRACTION = 0.005
CAPACITANCE_TOLERANCE_FF = 0.01
LEAKAGE_TOLERANCE_FRACTION = 0.001

REPORT_PATTERNS = {
    "session": re.compile(r"session (\w+)"),
    "database": re.compile(r"database (\S+)"),
    "parasitics": re.compile(r"parasitics (\S+)"),
    "derates": re.compile(r"derates (on|off)"),
    "input": re.compile(r"input (\S+) (rise|fall) (setup|hold) (-?[\d.]+) (\S+)"),
    "input_none": re.compile(r"input (\S+) (rise|fall) (setup|hold) none"),
    "capacitance": re.compile(r"capacitance (\S+) (-?[\d.]+)"),
    "output": re.compile(r"output (\S+) (rise|fall) (max|min) (-?[\d.]+)"),
    "output_none": re.compile(r"output (\S+) (rise|fall) (max|min) none"),
    "load": re.compile(r"load (\S+) (-?[\d.]+)"),
    "net": re.compile(r"net (\S+) (-?[\d.]+)"),
    "insertion": re.compile(r"insertion (rise|fall) (min|max) (-?[\d.]+)"),
    "leakage": re.compile(r"leakage ([\d.eE+-]+)"),
    "units": re.compile(r"units ([\d.eE+-]+) ([\d.eE+-]+)"),
    "end": re.compile(r"end"),
}


class CannotRun(Exception):
    pass


# LIBERTY
# A small reader for the groups and attributes that the model writer emits.
GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
SIMPLE = re.compile(r'(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;?')
COMPLEX = re.compile(r'(\w+)\s*\((.*)\)\s*;?')


def read_liberty(path):
    root = {"kind": "file", "name": "", "attributes": {}, "complex": {}, "groups": []}
    stack = [root]
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        match = GROUP.fullmatch(line)
        if match:
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {},
                     "complex": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            continue
        if line == "}":
            if len(stack) == 1:
                raise CannotRun(f"{path} line {number}: unbalanced brace")
            stack.pop()
            continue
        match = SIMPLE.fullmatch(line)
        if match:
            stack[-1]["attributes"][match.group(1)] = match.group(2).strip('"')
            continue
        match = COMPLEX.fullmatch(line)
        if match:
            stack[-1]["complex"][match.group(1)] = match.group(2)
            continue
        raise CannotRun(f"{path} line {number}: unparsed line: {line}")
    if len(stack) != 1:
        raise CannotRun(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][+-]?\d+)?", text)]


def table_value(table, load):
    values = numbers(table["complex"]["values"])
    if "index_1" not in table["complex"]:
        if len(values) != 1:
            raise CannotRun(f"scalar table with {len(values)} values")
        return values[0]
    index = numbers(table["complex"]["index_1"])
    if len(index) != len(values) or len(index) < 2:
        raise CannotRun("table index and values differ in length")
    # Linear between the two indices around the load, as a timer reads a one-dimensional table
    position = 0
    while position < len(index) - 2 and load > index[position + 1]:
        position += 1
    low, high = index[position], index[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (load - low) / (high - low)


def model_figures(path, loads):
    library = read_liberty(path)
    cells = [group for group in library["groups"] if group["kind"] == "library"]
    if len(cells) != 1:
        raise CannotRun(f"{path} holds {len(cells)} libraries")
    cells = [group for group in cells[0]["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise CannotRun(f"{path} holds {len(cells)} cells")
    cell = cells[0]
    pins = []
    for group in cell["groups"]:
        if group["kind"] == "pin":
            pins.append(group)
        elif group["kind"] == "bus":
            pins.extend(member for member in group["groups"] if member["kind"] == "pin")
    figures = {}
    capacitances = {}
    for pin in pins:
        name = pin["name"]
        if "capacitance" in pin["attributes"]:
            capacitances[name] = float(pin["attributes"]["capacitance"])
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            related = timing["attributes"].get("related_pin", "")
            tables = {group["kind"]: group for group in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for transition in ("rise", "fall"):
                    if f"{transition}_constraint" in tables:
                        figures[("input", name, transition, check, related)] = \
                            table_value(tables[f"{transition}_constraint"], 0.0)
            elif kind == "rising_edge":
                for transition in ("rise", "fall"):
                    if f"cell_{transition}" in tables:
                        figures[("output", name, transition, "max", related)] = \
                            table_value(tables[f"cell_{transition}"], loads.get(name, 0.0))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                bound = kind.split("_")[0]
                for transition in ("rise", "fall"):
                    if f"cell_{transition}" in tables:
                        figures[("insertion", name, transition, bound, "")] = table_value(tables[f"cell_{transition}"], 0.0)
            else:
                raise CannotRun(f"{path}: pin {name} has a {kind} arc, which this check does not judge")
    leakage = cell["attributes"].get("cell_leakage_power")
    units = library["groups"][0]["attributes"]
    if units.get("time_unit") != "1ps" or units.get("leakage_power_unit") != "1pW":
        raise CannotRun(f"{path}: units {units.get('time_unit')} and {units.get('leakage_power_unit')}, expected 1ps and 1pW")
    capacitive = library["groups"][0]["complex"].get("capacitive_load_unit", "")
    if numbers(capacitive) != [1.0] or "ff" not in capacitive.lower():
        raise CannotRun(f"{path}: capacitive_load_unit ({capacitive}), expected 1 fF")
    return figures, capacitances, None if leakage is None else float(leakage) * 1e-12


# STATIC TIMING
def run_session(database, corner, spef, work, threads, constraints):
    report = work / f"{corner}.txt"
    log = work / f"{corner}.log"
    report.unlink(missing_ok=True)
    environment = dict(os.environ, THREADS=str(threads), DB=str(database), CORNER=corner, SPEF=str(spef),
                       REPORT=str(report), FUNC_SDC=str(constraints))
    environment.pop("NOMINAL_REPORT", None)
    start = time.monotonic()
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPT)], cwd=ROOT,
                                env=environment, capture_output=True, text=True, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{corner}: openroad timed out after {SESSION_SECONDS} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not report.exists():
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-10:])
        raise CannotRun(f"{corner}: openroad failed (exit {result.returncode}), log {log}\n{tail}")
    unfound = re.findall(r"\.spef line \d+, (.* not found)", result.stdout + result.stderr)
    if unfound:
        raise CannotRun(f"{corner}: {spef} names what the database lacks ({len(unfound)} warnings, first {unfound[0]})")
    return time.monotonic() - start


def read_report(path, corner, derates="on"):
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    session = {"figures": {}, "capacitances": {}, "loads": {}, "nets": {}, "none": []}
    for line in path.read_text().splitlines():
        for kind, pattern in REPORT_PATTERNS.items():
            match = pattern.fullmatch(line.strip())
            if match:
                break
        else:
            raise CannotRun(f"{path}: unparsed line: {line}")
        groups = match.groups()
        if kind == "input":
            session["figures"][("input", groups[0], groups[1], groups[2], CLOCK)] = float(groups[3])
        elif kind == "output":
            session["figures"][("output", groups[0], groups[1], groups[2], CLOCK)] = float(groups[3])
        elif kind == "insertion":
            session["figures"][("insertion", CLOCK, groups[0], groups[1], "")] = float(groups[2])
        elif kind in ("input_none", "output_none"):
            session["none"].append(groups)
        elif kind == "capacitance":
            session["capacitances"][groups[0]] = float(groups[1])
        elif kind == "load":
            session["loads"][groups[0]] = float(groups[1])
        elif kind == "net":
            session["nets"][groups[0]] = float(groups[1])
        elif kind == "leakage":
            session["leakage"] = float(groups[0])
        else:
            session[kind] = groups
    for key in ("session", "derates", "units", "end", "leakage"):
        if key not in session:
            raise CannotRun(f"{path} has no '{key}' line")
    if session["session"][0] != corner:
        raise CannotRun(f"{path} is the report of {session['session'][0]}")
    if session["derates"][0] != derates:
        raise CannotRun(f"{path} was timed with the derates {session['derates'][0]}, expected {derates}")
    time_unit, capacitance_unit = (float(value) for value in session["units"])
    if abs(time_unit / 1e-12 - 1) > 0.01 or abs(capacitance_unit / 1e-15 - 1) > 0.01:
        raise CannotRun(f"{path}: units {time_unit} s and {capacitance_unit} F, expected ps and fF")
    return session


def label(key):
    kind, pin, transition, check, _ = key
    return f"{pin} {transition} {check}" if kind != "insertion" else f"{pin} insertion {check} {transition}"


def compare(corner, liberty, session, lines, failures):
    loads = session["loads"]
    model, capacitances, leakage = model_figures(liberty, loads)
    # The model has one clock-to-output figure, the latest, so only the latest is compared
    timing = {key: value for key, value in session["figures"].items() if not (key[0] == "output" and key[3] == "min")}
    for key in sorted(set(model) | set(timing)):
        if key not in timing:
            failures.append(f"{corner} {label(key)}: in the model, but STA finds no such path")
            continue
        if key not in model:
            failures.append(f"{corner} {label(key)}: STA times it at {timing[key]:.1f} ps, the model has no arc")
            continue
        difference = model[key] - timing[key]
        allowed = max(TOLERANCE_PS, TOLERANCE_FRACTION * abs(timing[key]))
        lines.append((corner, key, model[key], timing[key], difference))
        if abs(difference) > allowed:
            failures.append(f"{corner} {label(key)}: model {model[key]:.2f} ps, STA {timing[key]:.2f} ps, "
                            f"{difference:+.2f} ps")
    for pin, value in sorted(session["capacitances"].items()):
        if pin not in capacitances:
            failures.append(f"{corner} {pin}: no capacitance in the model")
        elif abs(capacitances[pin] - value) > CAPACITANCE_TOLERANCE_FF:
            failures.append(f"{corner} {pin}: capacitance {capacitances[pin]:.4f} fF in the model, {value:.4f} fF in STA")
    if leakage is None:
        failures.append(f"{corner}: the model has no cell_leakage_power")
    elif abs(leakage - session["leakage"]) > LEAKAGE_TOLERANCE_FRACTION * session["leakage"]:
        failures.append(f"{corner}: leakage {leakage * 1e3:.4f} mW in the model, {session['leakage'] * 1e3:.4f} mW in STA")
    return leakage


def main():
    parser = argparse.ArgumentParser(description="the hand-off Liberty models against STA on the final database")
    parser.add_argument("views", type=Path, help="the views folder, with mcp_SS.lib, mcp_FF.lib and their SPEF")
    parser.add_argument("--database", type=Path, help="the final database (default: final.odb beside the views folder)")
    parser.add_argument("--parasitics", type=Path, metavar="DIR",
                        help="signoff's parasitics folder, with SS.spef and FF.spef (default: the views' own SPEF)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "views_liberty")
    parser.add_argument("--measured", type=Path, metavar="DIR", help="judge the STA reports in DIR without running openroad")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--constraints", type=Path, default=FUNC_SDC, help="the functional mode's SDC")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    corners = arguments.corners
    views = arguments.views.resolve()
    work = arguments.work.resolve()
    report_dir = (arguments.measured or work).resolve()

    try:
        libraries = {corner: views / f"mcp_{corner}.lib" for corner in corners}
        for path in libraries.values():
            if not path.exists():
                raise CannotRun(f"{path} is missing")
        if not arguments.measured:
            if shutil.which("openroad") is None:
                raise CannotRun("openroad is not on PATH")
            database = (arguments.database or views.parent / "final.odb").resolve()
            spefs = {corner: (arguments.parasitics / f"{corner}.spef" if arguments.parasitics
                              else views / f"mcp_{corner}.spef").resolve() for corner in corners}
            for path in (database, *spefs.values()):
                if not path.exists():
                    raise CannotRun(f"{path} is missing")
            work.mkdir(parents=True, exist_ok=True)
            # One corner at a time: each session holds the whole routed block
            for corner in corners:
                seconds = run_session(database, corner, spefs[corner], work, arguments.threads,
                                      arguments.constraints.resolve())
                print(f"{corner}: STA session {seconds:.0f} s")
        sessions = {corner: read_report(report_dir / f"{corner}.txt", corner) for corner in corners}
        work.mkdir(parents=True, exist_ok=True)
        lines = []
        failures = []
        for corner in corners:
            compare(corner, libraries[corner], sessions[corner], lines, failures)
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"views liberty cannot run: {error}")
        print("VIEWS LIBERTY ERROR")
        return 2

    # TABLE
    table = [f"{'corner':6} {'pin':26} {'edge':4} {'figure':7} {'model ps':>10} {'STA ps':>10} {'diff ps':>8}"]
    for corner, key, model, timing, difference in lines:
        kind, pin, transition, check, _ = key
        figure = {"setup": "setup", "hold": "hold", "max": "clk-out"}.get(check, f"{check} ins") if kind != "insertion" \
            else f"{check} ins"
        table.append(f"{corner:6} {pin:26} {transition:4} {figure:7} {model:10.2f} {timing:10.2f} {difference:8.2f}")
    (work / "views_liberty.rpt").write_text("\n".join(table) + "\n")
    for corner in corners:
        own = [line for line in lines if line[0] == corner]
        worst = max(own, key=lambda line: abs(line[4]), default=None)
        none = len(sessions[corner]["none"])
        text = f"{corner}: {len(own)} arcs compared, largest difference " + \
            (f"{worst[4]:+.2f} ps ({label(worst[1])})" if worst else "none") + \
            f", {none} port transitions without paths, leakage {sessions[corner]['leakage'] * 1e3:.3f} mW"
        print(text)
        for figure, keys in (("setup", ("input", "setup")), ("hold", ("input", "hold")), ("clock-to-output", ("output", "max")),
                             ("insertion", ("insertion", "min", "max"))):
            subset = [line for line in own if line[1][0] == keys[0] and line[1][3] in keys[1:]]
            if subset:
                low, high = min(subset, key=lambda line: line[4]), max(subset, key=lambda line: line[4])
                print(f"  {figure:16} {len(subset):5} arcs, model - STA {low[4]:+.2f} ps ({label(low[1])}) "
                      f"to {high[4]:+.2f} ps ({label(high[1])})")
    for failure in failures[:40]:
        print(f"  {failure}")
    if len(failures) > 40:
        print(f"  ... {len(failures) - 40} more")
    print(f"table: {work / 'views_liberty.rpt'}")
    print("VIEWS LIBERTY FAIL" if failures else "VIEWS LIBERTY PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    # A crash is a check that could not run, never a failure of the design or a pass
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
