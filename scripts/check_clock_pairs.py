#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import traceback
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "clock_pairs.tcl"
MODES = {
    "func": (ROOT / "constraints" / "mcp_func.sdc", {"clk_1g", "clk_d2", "clk_d4"}),
    "shift": (ROOT / "constraints" / "mcp_shift.sdc", {"scan_clk"}),
}
CORNERS = ("SS", "FF")
SESSION_SECONDS = 3600
SPEF_UNFOUND = re.compile(r"\.spef line \d+, (.* not found)")

LINE_PATTERNS = {
    "session": re.compile(r"session (\w+) (\w+)"),
    "database": re.compile(r"database (\S+)"),
    "parasitics": re.compile(r"parasitics (placement|extracted|spef \S+)"),
    "propagated": re.compile(r"propagated ([01])"),
    "clocks": re.compile(r"clocks ([\w ]*)"),
    "none": re.compile(r"pair (setup|hold) (\w+) (\w+) none"),
    "pair": re.compile(r"pair (setup|hold) (\w+) (\w+) (-?[\d.]+) (-?[\d.]+) (\d+) (\S+) (\S+)"),
    "units": re.compile(r"units ([\d.eE+-]+)"),
    "end": re.compile(r"end"),
}


class CannotRun(Exception):
    pass


def run_session(database, mode, corner, parasitics, propagated, work):
    sdc, _ = MODES[mode]
    report = work / f"{mode}_{corner}.txt"
    log = work / f"{mode}_{corner}.log"
    report.unlink(missing_ok=True)
    report.with_name(report.name + ".spef").unlink(missing_ok=True)
    spef = parasitics / f"{corner}.spef" if parasitics else ""
    environment = dict(os.environ, DB=str(database), MODE=mode, CORNER=corner, SDC=str(sdc), REPORT=str(report),
                       SPEF=str(spef) if spef else "", PROPAGATED="1" if propagated else "0")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPT)], cwd=ROOT,
                                env=environment, capture_output=True, text=True, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        return f"{mode} {corner}: openroad timed out after {SESSION_SECONDS} s"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not report.exists():
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-10:])
        return f"{mode} {corner}: openroad failed (exit {result.returncode}), log {log}\n{tail}"
    # Parasitics of another database leave names unfound, and those nets would be timed without wires
    unfound = SPEF_UNFOUND.findall(result.stdout + result.stderr)
    if unfound:
        return f"{mode} {corner}: {spef} names what the database lacks ({len(unfound)} warnings, first {unfound[0]}); log {log}"
    return None


def read_report(path, mode, corner):
    session = {"pairs": [], "none": []}
    for line in path.read_text().splitlines():
        for kind, pattern in LINE_PATTERNS.items():
            match = pattern.fullmatch(line.strip())
            if match:
                break
        else:
            raise CannotRun(f"{path}: unparsed line: {line}")
        if kind == "pair":
            check, launch, capture, worst, total, failing, start, end = match.groups()
            session["pairs"].append({"check": check, "launch": launch, "capture": capture, "worst": float(worst),
                                     "total": float(total), "failing": int(failing), "start": start, "end": end})
        elif kind == "none":
            session["none"].append(match.groups())
        else:
            session[kind] = match.groups()
    for key in ("session", "clocks", "units", "end", "parasitics"):
        if key not in session:
            raise CannotRun(f"{path} has no '{key}' line")
    if session["session"] != (mode, corner):
        raise CannotRun(f"{path} is the report of {' '.join(session['session'])}")
    scale = float(session["units"][0])
    if abs(scale / 1e-12 - 1) > 0.01:
        raise CannotRun(f"{path}: time unit {scale} s, expected ps")
    return session


def main():
    parser = argparse.ArgumentParser(description="setup and hold by clock pair, in both modes at SS and FF")
    parser.add_argument("database", type=Path, nargs="?")
    parser.add_argument("--parasitics", type=Path, metavar="DIR",
                        help="signoff's parasitics folder, with SS.spef and FF.spef (default: extracted from the routing, "
                             "or estimated from placement)")
    parser.add_argument("--ideal", action="store_true", help="ideal clocks, for a database before the clock tree")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "clock_pairs")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--measured", type=Path, metavar="DIR", help="judge the session reports in DIR without running openroad")
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    report_dir = (arguments.measured or work).resolve()

    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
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
            with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                errors = list(pool.map(lambda session: run_session(database, *session, parasitics, not arguments.ideal,
                                                                   work), sessions))
            errors = [error for error in errors if error]
            if errors:
                raise CannotRun("\n".join(errors))
        reports = {(mode, corner): read_report(report_dir / f"{mode}_{corner}.txt", mode, corner) for mode, corner in sessions}
        work.mkdir(parents=True, exist_ok=True)
    except (CannotRun, OSError, ValueError) as error:
        print(f"clock pairs cannot run: {error}")
        print("CLOCK PAIRS ERROR")
        return 2

    # TABLE
    failures = []
    lines = [f"{'mode':6} {'corner':6} {'check':6} {'launch':9} {'capture':9} {'WNS ns':>9} {'TNS ns':>10} "
             f"{'failing':>8}  worst endpoint"]
    for (mode, corner), session in reports.items():
        _, expected_clocks = MODES[mode]
        clocks = set(session["clocks"][0].split())
        if clocks != expected_clocks:
            failures.append(f"{mode} {corner}: clocks {sorted(clocks)}, expected {sorted(expected_clocks)}")
        # Data crosses between every pair of the functional clocks in the RTL, so a pair without
        # paths means a clock that does not reach its registers.
        timed = {(pair["check"], pair["launch"], pair["capture"]) for pair in session["pairs"]}
        missing = [f"{check} {launch} to {capture}" for check in ("setup", "hold")
                   for launch in sorted(expected_clocks) for capture in sorted(expected_clocks)
                   if (check, launch, capture) not in timed]
        if missing:
            failures.append(f"{mode} {corner}: no paths for {', '.join(missing)}")
        for pair in sorted(session["pairs"], key=lambda pair: (pair["check"] != "setup", pair["launch"], pair["capture"])):
            worst, total = pair["worst"] / 1000, pair["total"] / 1000
            lines.append(f"{mode:6} {corner:6} {pair['check']:6} {pair['launch']:9} {pair['capture']:9} {worst:9.3f} "
                         f"{total:10.3f} {pair['failing']:8d}  {pair['end']}")
            if worst < 0:
                failures.append(f"{mode} {corner} {pair['check']} {pair['launch']} to {pair['capture']}: "
                                f"WNS {worst:.3f} ns, TNS {total:.3f} ns, {pair['failing']} endpoints")
        for check, launch, capture in session["none"]:
            lines.append(f"{mode:6} {corner:6} {check:6} {launch:9} {capture:9} {'no paths':>9}")
    parasitics = {" ".join(session["parasitics"]) for session in reports.values()}
    propagated = {session.get("propagated", ("?",))[0] for session in reports.values()}
    header = (f"database {reports[sessions[0]]['database'][0]}, parasitics {', '.join(sorted(parasitics))}, "
              f"clocks {'propagated' if propagated == {'1'} else 'ideal'}")
    table = "\n".join([header, *lines])
    (work / "clock_pairs.rpt").write_text(table + "\n")
    print(table)
    for failure in failures:
        print(f"  {failure}")
    print(f"table: {work / 'clock_pairs.rpt'}")
    print("CLOCK PAIRS FAIL" if failures else "CLOCK PAIRS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    # A crash is a check that could not run, never a failure of the design or a pass
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
