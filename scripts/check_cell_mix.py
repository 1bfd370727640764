#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "cell_mix.tcl"
SLVT_SHARE_MAX = 0.32         # of standard cells, by count
SESSION_SECONDS = 900

LINE_PATTERNS = {
    "database": re.compile(r"database (\S+)"),
    "core": re.compile(r"core_area_um2 ([\d.]+)"),
    "area": re.compile(r"area (cells|taps|macros|physical) ([\d.]+)"),
    "flavour": re.compile(r"flavour ([A-Za-z]+) (\d+) ([\d.]+)"),
    "unplaced": re.compile(r"unplaced (\d+)"),
    "end": re.compile(r"end"),
}


class CannotRun(Exception):
    pass


def measure(database, report):
    if shutil.which("openroad") is None:
        raise CannotRun("openroad is not on PATH")
    if not database.exists():
        raise CannotRun(f"{database} is missing")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)
    log = report.with_suffix(".log")
    environment = dict(os.environ, DB=str(database.resolve()), REPORT=str(report))
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPT)], cwd=ROOT,
                                env=environment, capture_output=True, text=True, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"openroad timed out after {SESSION_SECONDS} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not report.exists():
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-10:])
        raise CannotRun(f"openroad failed (exit {result.returncode}), log {log}\n{tail}")


def read_report(report):
    figures = {"area": {}, "flavour": {}}
    for line in report.read_text().splitlines():
        for kind, pattern in LINE_PATTERNS.items():
            match = pattern.fullmatch(line.strip())
            if match:
                break
        else:
            raise CannotRun(f"unparsed report line: {line}")
        if kind == "area":
            figures["area"][match.group(1)] = float(match.group(2))
        elif kind == "flavour":
            figures["flavour"][match.group(1)] = (int(match.group(2)), float(match.group(3)))
        elif kind == "core":
            figures["core"] = float(match.group(1))
        elif kind == "unplaced":
            figures["unplaced"] = int(match.group(1))
        else:
            figures[kind] = match.groups()
    for key in ("core", "unplaced", "end"):
        if key not in figures:
            raise CannotRun(f"the report has no '{key}' line")
    if set(figures["area"]) != {"cells", "taps", "macros", "physical"}:
        raise CannotRun("the report lacks an area line")
    return figures


def main():
    parser = argparse.ArgumentParser(description="placed utilization and SLVT share of a database")
    parser.add_argument("database", type=Path, nargs="?")
    parser.add_argument("--report", type=Path, default=ROOT / "build" / "checks" / "cell_mix" / "cell_mix.txt")
    parser.add_argument("--measured", type=Path, metavar="FILE", help="judge this report without running openroad")
    arguments = parser.parse_args()
    report = (arguments.measured or arguments.report).resolve()

    try:
        if not arguments.measured:
            if arguments.database is None:
                raise CannotRun("no database given")
            measure(arguments.database, report)
        figures = read_report(report)
        area, flavours, core = figures["area"], figures["flavour"], figures["core"]
        cells = sum(count for count, _ in flavours.values())
        if core <= 0 or cells == 0:
            raise CannotRun("the database holds no core area or no standard cells")
    except (CannotRun, OSError, ValueError) as error:
        print(f"cell mix cannot run: {error}")
        print("CELL MIX ERROR")
        return 2

    failures = []
    utilization = (area["cells"] + area["taps"] + area["macros"]) / core
    slvt_count, slvt_area = flavours.get("SL", (0, 0.0))
    share = slvt_count / cells
    print(f"database {figures['database'][0]}")
    print(f"core {core:.1f} um2: cells {area['cells']:.1f}, taps {area['taps']:.1f}, macros {area['macros']:.1f}, "
          f"fill and decap {area['physical']:.1f} um2")
    print(f"utilization {100 * utilization:.2f}% (cells, taps and macros over the core)")
    print(f"{'flavour':8} {'cells':>8} {'share':>8} {'area um2':>10}")
    for flavour in sorted(flavours):
        count, flavour_area = flavours[flavour]
        print(f"{flavour:8} {count:8d} {100 * count / cells:7.2f}% {flavour_area:10.1f}")
    print(f"SLVT {slvt_count} of {cells} cells, {100 * share:.2f}% (limit {100 * SLVT_SHARE_MAX:.0f}%), "
          f"{100 * slvt_area / max(area['cells'], 1e-9):.2f}% of cell area")
    if share > SLVT_SHARE_MAX:
        failures.append(f"SLVT share {100 * share:.2f}% over {100 * SLVT_SHARE_MAX:.0f}%")
    if figures["unplaced"]:
        failures.append(f"{figures['unplaced']} instances are not placed")
    if "none" in flavours:
        failures.append(f"{flavours['none'][0]} cells have no threshold flavour in their name")
    for failure in failures:
        print(f"  {failure}")
    print("CELL MIX FAIL" if failures else "CELL MIX PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    # A crash is a check that could not run, never a failure of the design or a pass
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
