#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import traceback
from pathlib import Path

import scan_shift

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "cases" / "four_state_tb.sv"
CELLS = ROOT / "tests" / "cases" / "four_state_cells.v"
BENCH_TOP = "four_state_tb"
MIN_EDGES = 200               # clk_d4 edges from R+32 to the end of the run
TOOL_SECONDS = 600

LINE_PATTERNS = {
    "unknown": re.compile(r"FOUR-STATE UNKNOWN (\S+) (\S+) (\S+)"),
    "response": re.compile(r"FOUR-STATE RESPONSE (\S+) ([0-9a-fxz]+)"),
    "timeout": re.compile(r"FOUR-STATE TIMEOUT (.+)"),
    "edges": re.compile(r"FOUR-STATE EDGES (\d+)"),
    "end": re.compile(r"FOUR-STATE END (\d+)"),
    "finish": re.compile(r"\S+:\d+: \$finish called at \d+ \(\w+\)"),
}


class CannotRun(Exception):
    pass


def run(command, log, cwd):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=TOOL_SECONDS)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} timed out after {TOOL_SECONDS} s")
    log.write_text(f"$ {' '.join(map(str, command))}\n{result.stdout}\n{result.stderr}")
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-15:])
        raise CannotRun(f"{command[0]} failed (exit {result.returncode}), log {log}\n{tail}")
    return result.stdout


def source_files(work, patch):
    design = json.loads((ROOT / "design.json").read_text())
    files = design["files"]
    if not files:
        raise CannotRun("design.json lists no RTL files")
    if patch is None:
        return design["top"], [ROOT / name for name in files]

    # PATCHED COPY
    copy = work / "source"
    shutil.rmtree(copy, ignore_errors=True)
    for name in files:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"{patch} does not apply to the RTL:\n{result.stdout}{result.stderr}")
    return design["top"], [copy / name for name in files]


def netlist_files(work, netlist):
    # Cell models are written from the kit's Liberty functions, as for the scan shift run
    try:
        parsed = scan_shift.Netlist(netlist)
        masters = {master for master, _ in parsed.instances.values()}
        cells, unknown = scan_shift.read_cells(masters)
        used = {master for master, pins in parsed.instances.values() if pins}
        macros = scan_shift.macro_models(unknown & used)
    except scan_shift.CannotRun as error:
        raise CannotRun(str(error))
    if parsed.top != "mcp":
        raise CannotRun(f"{netlist} holds {parsed.top}, not mcp")
    models = work / "cells.v"
    models.write_text("\n\n".join([cells[name].verilog() for name in sorted(cells)]
                                   + [f"module {name} ();\nendmodule" for name in sorted(unknown - used)]) + "\n")
    return [models, *macros, netlist.resolve()]


def simulate(work, patch, engines, netlist):
    tools = ("iverilog", "vvp") if netlist else ("yosys", "iverilog", "vvp", "patch")
    for tool in tools:
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on PATH")
    for path in (BENCH, netlist) if netlist else (BENCH, CELLS):
        if not path.exists():
            raise CannotRun(f"{path} is missing")
    work = work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # NETLIST
    # The bench watches the divide-by-4 clock, which in the netlist is the net on the divider gate's
    # output. The clock script renames that net to its trunk's, so it is looked up there.
    if netlist:
        gate = re.search(r"\\u_clock_root\.u_gate_d4\.u_cell\s*\((.*?)\);", netlist.read_text(), re.S)
        output = re.search(r"\.GCLK\(\s*(\\\S+ |\w+)\s*\)", gate.group(1)) if gate else None
        if not output:
            raise CannotRun(f"{netlist} has no divider gate u_clock_root.u_gate_d4.u_cell with a GCLK net")
        program = work / "four_state.vvp"
        run(["iverilog", "-g2012", "-s", BENCH_TOP, f"-DDIVIDED_CLOCK=dut.{output.group(1).strip()}",
             "-o", str(program), *map(str, netlist_files(work, netlist)), str(BENCH)], work / "compile.log", work)
        return run(["vvp", "-n", str(program)], work / "simulate.log", work)

    top, files = source_files(work, patch)

    # ELABORATION
    # Icarus 13 rejects a variable index into a packed array of arrays followed by a select
    # (write_pointer[head_framer][5:0]), which the RTL uses. slang therefore elaborates the RTL
    # and Icarus runs the result. slang turns if and case into multiplexers, so an unknown
    # condition gives an unknown result where the RTL would take its else branch, and the run
    # is more pessimistic than one on the RTL itself.
    elaborated = work / f"{top}_elaborated.v"
    script = work / "elaborate.ys"
    script.write_text("\n".join([
        f"read_verilog -lib {CELLS}",
        f"read_slang --top {top} -G ENGINES={engines} -j 3 " + " ".join(str(path) for path in files),
        f"hierarchy -top {top}",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {elaborated}",
    ]) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "elaborate.log", work)

    # SIMULATION
    program = work / "four_state.vvp"
    run(["iverilog", "-g2012", "-s", BENCH_TOP, "-o", str(program), str(elaborated), str(CELLS), str(BENCH)],
        work / "compile.log", work)
    return run(["vvp", "-n", str(program)], work / "simulate.log", work)


def judge(output):
    found = {kind: [] for kind in LINE_PATTERNS}
    for line in output.splitlines():
        if not line.strip():
            continue
        for kind, pattern in LINE_PATTERNS.items():
            match = pattern.fullmatch(line.strip())
            if match:
                found[kind].append(match.groups())
                break
        else:
            raise CannotRun(f"unparsed simulator line: {line}")
    if len(found["end"]) != 1 or len(found["edges"]) != 1:
        raise CannotRun("the bench did not reach its end")

    failures = []
    edges = int(found["edges"][0][0])
    unknowns = int(found["end"][0][0])
    first = {}
    for time, name, value in found["unknown"]:
        first.setdefault(name, (time, value))
    for name, (time, value) in first.items():
        failures.append(f"{name} unknown at {time} ns ({value})")
    if unknowns > len(found["unknown"]):
        failures.append(f"{unknowns} unknown values in all, the bench printed the first {len(found['unknown'])}")
    for (text,) in found["timeout"]:
        failures.append(f"time-out: {text}")
    if not found["response"]:
        failures.append("no response word left the egress")
    if edges < MIN_EDGES:
        failures.append(f"only {edges} clk_d4 edges checked, at least {MIN_EDGES} expected")
    return edges, found["response"], failures


def main():
    parser = argparse.ArgumentParser(description="four-state run of the RTL or a netlist after rst_n and div_sync")
    parser.add_argument("--patch", type=Path, help="apply this patch to a copy of the RTL first")
    parser.add_argument("--netlist", type=Path, help="run this netlist of mcp (e.g. build/mcp/final.v) instead of the RTL")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "four_state")
    arguments = parser.parse_args()
    engines = os.environ.get("ENGINES", "2")

    try:
        if arguments.patch and arguments.netlist:
            raise CannotRun("a patch applies to the RTL, not to a netlist")
        output = simulate(arguments.work, arguments.patch, engines, arguments.netlist)
        edges, responses, failures = judge(output)
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"four-state run cannot run: {error}")
        print("FOUR-STATE ERROR")
        return 2

    if arguments.netlist:
        source = f"netlist {arguments.netlist}"
    else:
        source = f"RTL with {arguments.patch}, ENGINES={engines}" if arguments.patch else f"RTL, ENGINES={engines}"
    print(f"four-state run of the {source}: {edges} clk_d4 edges checked, {len(responses)} response words")
    for failure in failures:
        print(f"  {failure}")
    print("FOUR-STATE FAIL" if failures else "FOUR-STATE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    # A crash is a check that could not run, never a failure of the design or a pass
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
