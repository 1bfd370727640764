#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TAP_LINE = re.compile(r"^(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
CLOCK_LINE = re.compile(r"^(clk_\w+|all)\s+(?:\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")


class Unreadable(Exception):
    pass


def read_taps(path):
    lines = path.read_text().splitlines()
    try:
        start = lines.index("TAPS") + 2
    except ValueError:
        raise Unreadable(f"{path}: no TAPS section")
    taps = {}
    for line in lines[start:]:
        if not line.strip():
            break
        match = TAP_LINE.match(line.strip())
        if not match:
            raise Unreadable(f"{path}: unparsed tap line: {line}")
        name, clock, gates, sinks, tap_late, early, late, spread = match.groups()
        taps[name] = {"clock": clock, "gates": int(gates), "sinks": int(sinks), "tap": float(tap_late),
                      "early": float(early), "late": float(late)}
    if not taps:
        raise Unreadable(f"{path}: empty TAPS section")
    return taps


def read_clocks(path):
    clocks = {}
    for line in path.read_text().splitlines():
        match = CLOCK_LINE.match(line.strip())
        if match and match.group(1) not in clocks:
            clocks[match.group(1)] = tuple(float(value) for value in match.groups()[1:])
    if "all" not in clocks:
        raise Unreadable(f"{path}: no line for all clocks")
    return clocks


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew by stage, and each tap's drift")
    parser.add_argument("reports", help="folder of the flow's reports")
    parser.add_argument("--stages", default="5_cts_tree,6_balance_before,6_balance,6_skew_before,6_skew")
    parser.add_argument("--drift", default="6_balance:6_skew_before",
                        help="stage pairs, with the same cells, whose tap drift is judged against the aim")
    parser.add_argument("--aim", type=float, default=8.0, help="ps of drift on any tap")
    parser.add_argument("--out", help="write the report here as well")
    arguments = parser.parse_args()
    folder = Path(arguments.reports)
    stages = arguments.stages.split(",")
    try:
        taps = {stage: read_taps(folder / f"{stage}_taps.rpt") for stage in stages}
        clocks = {stage: read_clocks(folder / f"{stage}_clock.rpt") for stage in stages}
    except (OSError, Unreadable) as error:
        print(f"CLOCK DRIFT ERROR: {error}")
        return 1
    lines = ["INSERTION AND SKEW BY STAGE (SS with OCV, ps: earliest, latest, skew)"]
    lines.append(f"{'stage':18s}" + "".join(f"{clock:>24s}" for clock in ("clk_1g", "clk_d2", "clk_d4", "all")))
    for stage in stages:
        row = f"{stage:18s}"
        for clock in ("clk_1g", "clk_d2", "clk_d4", "all"):
            value = clocks[stage].get(clock)
            row += f"{'-':>24s}" if value is None else f"{value[0]:10.1f}{value[1]:7.1f}{value[2]:7.1f}"
        lines.append(row)
    names = sorted(set().union(*(set(table) for table in taps.values())))
    lines += ["", "LATEST SINK BY TAP (ps)", f"{'tap':32s}{'gates':>6s}" + "".join(f"{stage:>16s}" for stage in stages)]
    for name in names:
        first = next(table[name] for table in taps.values() if name in table)
        row = f"{name:32s}{first['gates']:6d}"
        for stage in stages:
            row += f"{taps[stage][name]['late']:16.1f}" if name in taps[stage] else f"{'-':>16s}"
        lines.append(row)
    over = []
    for pair in arguments.drift.split(","):
        before, after = pair.split(":")
        if before not in taps or after not in taps:
            print(f"CLOCK DRIFT ERROR: drift pair {pair} names a stage that was not read")
            return 1
        missing = set(taps[before]) ^ set(taps[after])
        if missing:
            print(f"CLOCK DRIFT ERROR: taps in one of {before} and {after} only: {sorted(missing)[:5]}")
            return 1
        drifts = sorted(((taps[after][name]["late"] - taps[before][name]["late"], name) for name in taps[before]),
                        reverse=True)
        worst = max(drifts, key=lambda entry: abs(entry[0]))
        lines += ["", f"DRIFT {before} -> {after}: largest {worst[0]:+.1f} ps at {worst[1]}, "
                      f"{sum(abs(drift) > arguments.aim for drift, _ in drifts)} of {len(drifts)} taps over "
                      f"{arguments.aim:.0f} ps"]
        lines += [f"  {drift:+7.1f}  {name}" for drift, name in drifts[:5]]
        over += [name for drift, name in drifts if abs(drift) > arguments.aim]
    lines.append("")
    lines.append(f"CLOCK DRIFT {'OVER AIM on ' + str(len(over)) + ' taps' if over else 'WITHIN AIM'}")
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
