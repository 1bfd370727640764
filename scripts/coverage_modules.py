#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"C '(.*)' (\d+)$")
KINDS = ("line", "branch")


class Unreadable(Exception):
    pass


def run_names(design, config):
    names = []
    for entry in design["bench"]["plusargs"]:
        names.append(",".join(argument.lstrip("+") for argument in entry.split()))
    for bench in config.get("extra_bench", []):
        for entry in bench["plusargs"]:
            names.append(",".join(argument.lstrip("+") for argument in entry.split()))
    return names


def design_modules(design):
    modules = []
    for name in design["files"]:
        path = pathlib.PurePosixPath(name)
        if path.parts[0] == "rtl" and "macros" not in path.parts:
            modules.append((name, path.stem))
    return modules


def find_data(folder, names):
    found = {}
    for path in sorted(folder.rglob("*.dat")):
        with open(path, errors="replace") as data:
            if data.readline().rstrip("\n") != HEADER:
                continue
        if path.stem not in names:
            raise Unreadable(f"{path}: data of no bench run")
        if path.stem in found:
            raise Unreadable(f"{path}: second data file of run {path.stem}")
        found[path.stem] = path
    missing = [name for name in names if name not in found]
    if missing:
        raise Unreadable(f"no coverage data of run {', '.join(missing)} in {folder}")
    return [found[name] for name in names]


def merge(files, merged):
    tool = shutil.which("verilator_coverage")
    if tool is None:
        raise Unreadable("verilator_coverage is not on PATH")
    merged.parent.mkdir(parents=True, exist_ok=True)
    result = subprocess.run([tool, "--write", str(merged)] + [str(f) for f in files],
                            capture_output=True, text=True)
    if result.returncode != 0 or not merged.is_file():
        raise Unreadable(f"verilator_coverage failed: {result.stderr.strip()}")


# POINTS
# Instances of one module share their points, so the hierarchy field is dropped and the counts add.
# A file holds one module, so the module is named by its file, also where parameters rename it.
def read_points(merged, root):
    points = {}
    lines = merged.read_text().splitlines()
    if not lines or lines[0] != HEADER:
        raise Unreadable(f"{merged}: first line is not '{HEADER}'")
    for number, text in enumerate(lines[1:], start=2):
        match = POINT.match(text)
        if match is None:
            raise Unreadable(f"{merged}:{number}: unparsed line: {text[:80]}")
        fields = {}
        for part in match.group(1).split("\x01"):
            if not part:
                continue
            if "\x02" not in part:
                raise Unreadable(f"{merged}:{number}: field without a value: {part[:40]}")
            name, value = part.split("\x02", 1)
            fields[name] = value
        for name in ("f", "l", "t"):
            if name not in fields:
                raise Unreadable(f"{merged}:{number}: point without field '{name}'")
        if fields["t"] not in KINDS:
            raise Unreadable(f"{merged}:{number}: unknown point type '{fields['t']}'")
        path = pathlib.Path(fields["f"])
        try:
            source = path.resolve().relative_to(root).as_posix()
        except ValueError:
            source = fields["f"]
        module = pathlib.PurePosixPath(source).stem
        key = (source, module, int(fields["l"]), fields.get("n", ""), fields["t"], fields.get("o", ""))
        points[key] = points.get(key, 0) + int(match.group(2))
    return points


def percent(hit, total):
    return f"{100.0 * hit / total:5.1f} %" if total else "    -  "


def report(points, modules, runs):
    sources = {name for name, _ in modules}
    counts = {module: {kind: [0, 0] for kind in KINDS} for _, module in modules}
    missed = []
    for (source, module, line, _, kind, comment), hits in sorted(points.items()):
        if source not in sources:
            continue
        counts[module][kind][0] += hits > 0
        counts[module][kind][1] += 1
        if hits == 0:
            missed.append(f"{source}:{line}  {module}  {kind} {comment}")
    total = {kind: [sum(c[kind][0] for c in counts.values()), sum(c[kind][1] for c in counts.values())]
             for kind in KINDS}
    if total["line"][1] == 0:
        raise Unreadable("the data holds no point of the design RTL")

    rows = [f"Coverage points of the design RTL over {len(runs)} bench runs, instances merged", "",
            f"{'module':26s} {'line points':>20s} {'branch points':>20s}"]
    for _, module in modules:
        cells = []
        for kind in KINDS:
            hit, all_points = counts[module][kind]
            if all_points:
                cells.append(f"{hit:5d} of {all_points:4d} {percent(hit, all_points)}")
            else:
                cells.append("none")
        low = any(c[1] and c[0] < 0.9 * c[1] for c in counts[module].values())
        rows.append(f"{module:26s} {cells[0]:>20s} {cells[1]:>20s}{'  under 90 %' if low else ''}")
    rows.append(f"{'design':26s} " + " ".join(
        f"{total[kind][0]:5d} of {total[kind][1]:4d} {percent(*total[kind])}" for kind in KINDS))
    rows += ["", f"Points not reached ({len(missed)}):"] + [f"  {item}" for item in missed]
    return "\n".join(rows) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Per-module line and branch points of a coverage run")
    parser.add_argument("data", type=pathlib.Path, help="folder with one .dat file a bench run")
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"))
    parser.add_argument("--config", type=pathlib.Path, default=pathlib.Path("signoff/mcp.toml"),
                        help="the signoff configuration, whose extra_bench runs count too")
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/coverage"))
    arguments = parser.parse_args()

    try:
        if not arguments.data.is_dir():
            raise Unreadable(f"{arguments.data}: no such folder")
        design = json.loads(arguments.design.read_text())
        config = tomllib.loads(arguments.config.read_text())
        runs = run_names(design, config)
        files = find_data(arguments.data, runs)
        merged = arguments.work / "merged.dat"
        merge(files, merged)
        text = report(read_points(merged, pathlib.Path.cwd().resolve()), design_modules(design), runs)
    except (Unreadable, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"coverage_modules: {error}", file=sys.stderr)
        return 2

    (arguments.work / "modules.txt").write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
