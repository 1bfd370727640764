#!/usr/bin/env python3
"""Writes BUILD/macro_access/macro_access.tsv, the SRAM macros' accesses and pin power over the workload run."""

import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MASTERS = {
    "g_deskew": "fakeregfile_128x64",
    "g_engine": "fakeram7_64x256",
    "u_frame_ram": "fakeram_256x64",
    "u_descriptor_ram": "fakeram7_256x32",
}
CLASSES = {
    "wclk": "clock", "rclk": "clock", "clk": "clock",
    "wen_in": "enable", "ren_in": "enable", "ce_in": "enable", "we_in": "enable",
    "waddr_in": "address", "raddr_in": "address", "addr_in": "address",
    "wdata_in": "data", "wd_in": "data",
}


def liberty_energies(path):
    """Energy per transition of each pin class in pJ, and the leakage in mW."""
    energies = {}
    leakage = 0.0
    pin = None
    in_rise = False
    for line in path.read_text().splitlines():
        found = re.match(r"\s*(?:pin|bus)\s*\(\s*(\w+)\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        if "rise_power" in line:
            in_rise = True
            continue
        found = re.match(r'\s*values\s*\(\s*"([-0-9.eE+]+)', line)
        if in_rise and found:
            in_rise = False
            if pin in CLASSES:
                energies.setdefault(CLASSES[pin], float(found.group(1)))
            continue
        found = re.match(r"\s*cell_leakage_power\s*:\s*([-0-9.eE+]+)", line)
        if found:
            leakage = float(found.group(1)) * 1e-3
    for name in ("clock", "enable", "address", "data"):
        if name not in energies:
            raise SystemExit(f"{path}: no internal power for the {name} pins")
    return energies, leakage


def main():
    build = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build"
    work = build / "macro_access"
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    threads = os.environ.get("THREADS", "1")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"

    # BUILD AND RUN
    sources = design["files"] + design["bench"]["files"] + ["scripts/macro_access.sv"]
    subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                    "-Wno-style", "-Wno-UNOPTFLAT", "-j", threads, "--top-module", design["bench"]["top"],
                    "--Mdir", str(work / "obj"), "-o", "bench", *sources],
                   cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
    period = design["clocks"][0]["period_ns"]
    result = subprocess.run([str(work / "obj" / "bench"), "+test=workload", f"+period_ns={period}"],
                            cwd=ROOT, check=True, capture_output=True, text=True)
    (work / "run.log").write_text(result.stdout)
    lines = result.stdout.splitlines()
    if "BENCH PASS" not in lines:
        raise SystemExit("the workload run did not pass")
    span = [float(line.split()[2]) for line in lines if line.startswith("MACRO_RUN ")]
    if len(span) != 1:
        raise SystemExit("the run printed no length")
    nanoseconds = span[0]

    # TABLE
    # Power in mW is energy per transition in pJ times transitions over the run's nanoseconds. A clock
    # edge pair costs the clock pin's energy twice. The gated column keeps only the clock pulses of
    # cycles with an access.
    header = ["instance", "cell", "write_cycles", "read_cycles", "write_duty_pct", "read_duty_pct", "writes",
              "writes_read", "writes_overwritten",
              "writes_pending", "reads", "reads_used", "clock_mw", "enable_mw", "address_mw", "data_mw",
              "leakage_mw", "total_mw", "clock_gated_mw"]
    rows = []
    libraries = {}
    for line in lines:
        if not line.startswith("MACRO "):
            continue
        fields = line.split()
        name = fields[1]
        count = {fields[i]: int(fields[i + 1]) for i in range(2, len(fields), 2)}
        master = next(cell for prefix, cell in MASTERS.items() if name.startswith(prefix))
        if master not in libraries:
            libraries[master] = liberty_energies(platform / f"{master}.lib")
        energy, leakage = libraries[master]
        two_clock = master == "fakeregfile_128x64"
        if two_clock:
            edges = count["write_edges"] + count["read_edges"]
            reads_used = count["consumed_used"]
        else:
            edges = count["write_edges"]
            reads_used = count["reads_of_written"]
        write_duty = 100.0 * count["writes"] / count["write_edges"]
        read_duty = 100.0 * count["reads"] / count["read_edges"]
        clock = 2 * edges * energy["clock"] / nanoseconds
        enable = count["enable_toggles"] * energy["enable"] / nanoseconds
        address = count["address_toggles"] * energy["address"] / nanoseconds
        data = count["data_toggles"] * energy["data"] / nanoseconds
        gated = 2 * (count["writes"] + count["reads"]) * energy["clock"] / nanoseconds
        total = clock + enable + address + data + leakage
        rows.append([name, master, count["write_edges"], count["read_edges"], f"{write_duty:.2f}", f"{read_duty:.2f}",
                     count["writes"], count["writes_read"],
                     count["writes_overwritten"], count["writes_pending"], count["reads"], reads_used,
                     f"{clock:.4f}", f"{enable:.4f}", f"{address:.4f}", f"{data:.4f}", f"{leakage:.4f}",
                     f"{total:.4f}", f"{gated + enable + address + data + leakage:.4f}"])
    if len(rows) != 13:
        raise SystemExit(f"{len(rows)} macros counted, 13 expected")
    with open(work / "macro_access.tsv", "w") as table:
        table.write(f"# workload {nanoseconds:.1f} ns\n")
        table.write("\t".join(header) + "\n")
        for row in sorted(rows):
            table.write("\t".join(str(value) for value in row) + "\n")
    print((work / "macro_access.tsv").read_text(), end="")


if __name__ == "__main__":
    main()
