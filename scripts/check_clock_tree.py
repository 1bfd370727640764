#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import traceback
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "clock_tree_report.tcl"
SDC = ROOT / "constraints" / "mcp_func.sdc"
CORNERS = ("SS", "FF")
INSERTION_MAX_PS = {"clk_1g": 350.0, "clk_d2": 420.0, "clk_d4": 420.0}
SKEW_MAX_PS = 80.0            # over the sinks of all three clocks together
MIN_SINKS = 1000
ROOT_MODULE = "u_clock_root"
LOCKUP_PREFIX = "scan_lockup_"
SESSION_SECONDS = 3600
SPEF_UNFOUND = re.compile(r"\.spef line \d+, (.* not found)")

LINE_PATTERNS = {
    "session": re.compile(r"session (\w+)"),
    "database": re.compile(r"database (\S+)"),
    "root": re.compile(r"root (\S+)"),
    "parasitics": re.compile(r"parasitics (placement|extracted|spef \S+)"),
    "sink": re.compile(r"sink (register|macro|gate) (\S+) (\S+) (-?(?:[\d.]+|inf)) (-?(?:[\d.]+|inf)) (\S+)"),
    "units": re.compile(r"units ([\d.eE+-]+)"),
    "end": re.compile(r"end"),
}


class CannotRun(Exception):
    pass


def run_session(database, corner, parasitics, work):
    report = work / f"{corner}.txt"
    log = work / f"{corner}.log"
    report.unlink(missing_ok=True)
    report.with_name(report.name + ".spef").unlink(missing_ok=True)
    spef = parasitics / f"{corner}.spef" if parasitics else ""
    environment = dict(os.environ, DB=str(database), CORNER=corner, SDC=str(SDC), REPORT=str(report), SPEF=str(spef))
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPT)], cwd=ROOT,
                                env=environment, capture_output=True, text=True, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        return f"{corner}: openroad timed out after {SESSION_SECONDS} s"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not report.exists():
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-10:])
        return f"{corner}: openroad failed (exit {result.returncode}), log {log}\n{tail}"
    # Parasitics of another database leave names unfound, and those nets would be timed without wires
    unfound = SPEF_UNFOUND.findall(result.stdout + result.stderr)
    if unfound:
        return f"{corner}: {spef} names what the database lacks ({len(unfound)} warnings, first {unfound[0]}); log {log}"
    return None


def read_report(path, corner):
    session = {"sinks": []}
    for line in path.read_text().splitlines():
        for kind, pattern in LINE_PATTERNS.items():
            match = pattern.fullmatch(line.strip())
            if match:
                break
        else:
            raise CannotRun(f"{path}: unparsed line: {line}")
        if kind == "sink":
            sink_kind, name, clocks, early, late, head = match.groups()
            session["sinks"].append({"kind": sink_kind, "name": name, "clocks": clocks.split(","),
                                     "early": float(early), "late": float(late), "head": head})
        else:
            session[kind] = match.group(1) if match.groups() else True
    for key in ("session", "root", "units", "end", "parasitics"):
        if key not in session:
            raise CannotRun(f"{path} has no '{key}' line")
    if session["session"] != corner:
        raise CannotRun(f"{path} is the report of {session['session']}")
    if abs(float(session["units"]) / 1e-12 - 1) > 0.01:
        raise CannotRun(f"{path}: time unit {session['units']} s, expected ps")
    return session


def judge(corner, session, lines, failures):
    root = session["root"]
    if root == "none":
        failures.append(f"{corner}: no root mux found below clk_1g")
    counted, left_out, faults = {}, [], {}
    for sink in session["sinks"]:
        name = sink["name"]
        at_root = sink["head"] == root and name.startswith(ROOT_MODULE)
        if at_root and sink["kind"] == "register":
            left_out.append((sink, "divider counter flop, clocked at the root ahead of the gates that it enables, "
                                   "so it belongs to the clock generator and not to a tree"))
            continue
        if at_root and sink["kind"] == "gate":
            left_out.append((sink, "clock gate at the root, the head of its own tree"))
            continue
        if sink["kind"] == "gate":
            left_out.append((sink, "clock gate, a cell of the tree whose enable is held by its clock-gating check"))
            continue
        if sink["head"] == root and sink["kind"] == "register" and name.startswith(LOCKUP_PREFIX):
            left_out.append((sink, "lockup latch after the divider counter in its scan chain, on the counter's clock"))
            continue
        if sink["clocks"] == ["none"]:
            faults.setdefault("have no clock", []).append(name)
            continue
        if not (math.isfinite(sink["early"]) and math.isfinite(sink["late"])):
            faults.setdefault(f"see no edge of {sink['clocks'][0]}", []).append(f"{name} below {sink['head']}")
            continue
        if len(sink["clocks"]) != 1:
            faults.setdefault("have more than one clock", []).append(name)
            continue
        if sink["head"].startswith(("undriven:", "unknown")):
            faults.setdefault("have no tree above them", []).append(name)
        counted.setdefault(sink["clocks"][0], []).append(sink)
    for fault, names in faults.items():
        failures.append(f"{corner}: {len(names)} sinks {fault}, first {names[0]}")

    lines.append(f"{corner}, parasitics {session['parasitics']}, root {root}")
    lines.append(f"  {'clock':8} {'sinks':>6} {'macros':>6} {'gates':>6} {'min ps':>8} {'max ps':>8} {'limit':>6}  latest sink")
    for clock in sorted(INSERTION_MAX_PS):
        sinks = counted.get(clock, [])
        if not sinks:
            failures.append(f"{corner}: no sinks of {clock}")
            continue
        earliest = min(sinks, key=lambda sink: sink["early"])
        latest = max(sinks, key=lambda sink: sink["late"])
        macros = sum(sink["kind"] == "macro" for sink in sinks)
        gates = sum(sink["kind"] == "gate" for sink in sinks)
        limit = INSERTION_MAX_PS[clock]
        lines.append(f"  {clock:8} {len(sinks):6d} {macros:6d} {gates:6d} {earliest['early']:8.1f} "
                     f"{latest['late']:8.1f} {limit:6.0f}  {latest['name']}")
        if latest["late"] > limit:
            failures.append(f"{corner}: {clock} insertion {latest['late']:.1f} ps at {latest['name']}, "
                            f"over {limit:.0f} ps")
    others = sorted(set(counted) - set(INSERTION_MAX_PS))
    if others:
        failures.append(f"{corner}: sinks of other clocks: {', '.join(others)}")

    functional = [sink for clock in INSERTION_MAX_PS for sink in counted.get(clock, [])]
    if len(functional) < MIN_SINKS:
        failures.append(f"{corner}: only {len(functional)} sinks, at least {MIN_SINKS} expected")
    if functional:
        earliest = min(functional, key=lambda sink: sink["early"])
        latest = max(functional, key=lambda sink: sink["late"])
        skew = latest["late"] - earliest["early"]
        lines.append(f"  skew over all three clocks {skew:.1f} ps (limit {SKEW_MAX_PS:.0f} ps): "
                     f"latest {latest['name']} {latest['late']:.1f} ps, earliest {earliest['name']} {earliest['early']:.1f} ps")
        if skew > SKEW_MAX_PS:
            failures.append(f"{corner}: skew {skew:.1f} ps over {SKEW_MAX_PS:.0f} ps")
    reasons = {}
    for sink, reason in left_out:
        reasons.setdefault(reason, []).append(sink)
    for reason, sinks in reasons.items():
        lines.append(f"  left out, {len(sinks)} sink{'s' if len(sinks) != 1 else ''}: {reason}")
        for sink in sinks:
            lines.append(f"    {sink['name']} ({sink['early']:.1f} to {sink['late']:.1f} ps)")


def main():
    parser = argparse.ArgumentParser(description="clock insertion delay and skew after the clock tree, at SS and FF")
    parser.add_argument("database", type=Path, nargs="?", help="a database after the clock tree, e.g. 5_cts.odb or final.odb")
    parser.add_argument("--parasitics", type=Path, metavar="DIR",
                        help="signoff's parasitics folder, with SS.spef and FF.spef (default: extracted from the routing, "
                             "or estimated from placement)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "clock_tree")
    parser.add_argument("--measured", type=Path, metavar="DIR", help="judge the session reports in DIR without running openroad")
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    report_dir = (arguments.measured or work).resolve()

    try:
        if not arguments.measured:
            if shutil.which("openroad") is None:
                raise CannotRun("openroad is not on PATH")
            if arguments.database is None:
                raise CannotRun("no database given")
            parasitics = arguments.parasitics.resolve() if arguments.parasitics else None
            spefs = [parasitics / f"{corner}.spef" for corner in CORNERS] if parasitics else []
            for path in (arguments.database, *spefs):
                if not path.exists():
                    raise CannotRun(f"{path} is missing")
            work.mkdir(parents=True, exist_ok=True)
            database = arguments.database.resolve()
            with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
                errors = [error for error in pool.map(lambda corner: run_session(database, corner, parasitics, work),
                                                      CORNERS) if error]
            if errors:
                raise CannotRun("\n".join(errors))
        sessions = {corner: read_report(report_dir / f"{corner}.txt", corner) for corner in CORNERS}
        work.mkdir(parents=True, exist_ok=True)
    except (CannotRun, OSError, ValueError) as error:
        print(f"clock tree check cannot run: {error}")
        print("CLOCK TREE ERROR")
        return 2

    # Arrivals are rise arrivals at each sink from the clk_1g pin, late with the late derate and
    # early with the early derate, so the skew includes the OCV spread.
    failures = []
    lines = [f"database {sessions[CORNERS[0]]['database']}"]
    for corner in CORNERS:
        judge(corner, sessions[corner], lines, failures)
    report = "\n".join(lines)
    (work / "clock_tree.rpt").write_text(report + "\n")
    print("\n".join(line for line in lines if not line.startswith("    ")))
    for failure in failures[:40]:
        print(f"  {failure}")
    if len(failures) > 40:
        print(f"  ... {len(failures) - 40} more")
    print(f"report: {work / 'clock_tree.rpt'}")
    print("CLOCK TREE FAIL" if failures else "CLOCK TREE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    # A crash is a check that could not run, never a failure of the design or a pass
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
