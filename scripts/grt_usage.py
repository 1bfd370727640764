#!/usr/bin/env python3
# Run as: openroad -python -no_splash scripts/grt_usage.py DATABASE [--cells PATTERN | --window X0 X1 Y0 Y1]
import argparse
import fnmatch
import os
import sys

from openroad import Design, Tech

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def cell_window(block, pattern):
    units = block.getDbUnitsPerMicron()
    xs, ys = [], []
    for inst in block.getInsts():
        if fnmatch.fnmatchcase(inst.getName(), pattern):
            box = inst.getBBox()
            xs.append((box.xMin() + box.xMax()) / 2 / units)
            ys.append((box.yMin() + box.yMax()) / 2 / units)
    if len(xs) < 20:
        raise ValueError(f"only {len(xs)} cells match {pattern}")
    # the middle 90% of the cells in each direction, so that a few outliers do not stretch the window
    return percentile(xs, 0.05), percentile(xs, 0.95), percentile(ys, 0.05), percentile(ys, 0.95), len(xs)


def main():
    parser = argparse.ArgumentParser(description="global routing usage against capacity inside a window and outside it")
    parser.add_argument("database")
    parser.add_argument("--cells", help="instance name pattern whose middle 90% sets the window")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "X1", "Y0", "Y1"), help="window in um")
    arguments = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.database)
    block = design.getBlock()
    grid = block.getGCellGrid()
    if grid is None:
        print("grt_usage: the database has no GCell grid (not globally routed)", file=sys.stderr)
        return 2
    grid_x, grid_y = grid.getGridX(), grid.getGridY()
    units = block.getDbUnitsPerMicron()

    if arguments.cells:
        x0, x1, y0, y1, count = cell_window(block, arguments.cells)
        print(f"window of {count} cells matching {arguments.cells}: x {x0:.1f} to {x1:.1f}, y {y0:.1f} to {y1:.1f} um")
    elif arguments.window:
        x0, x1, y0, y1 = arguments.window
        print(f"window: x {x0:.1f} to {x1:.1f}, y {y0:.1f} to {y1:.1f} um")
    else:
        parser.error("give --cells or --window")

    total_capacity = 0
    for name in LAYERS:
        layer = block.getTech().findLayer(name)
        figures = {"window": [0, 0, 0, 0], "rest": [0, 0, 0, 0]}   # capacity, usage, tiles, full tiles
        for i in range(len(grid_x) - 1):
            centre_x = (grid_x[i] + grid_x[i + 1]) / 2 / units
            for j in range(len(grid_y) - 1):
                centre_y = (grid_y[j] + grid_y[j + 1]) / 2 / units
                capacity = grid.getCapacity(layer, i, j)
                usage = grid.getUsage(layer, i, j)
                key = "window" if x0 <= centre_x < x1 and y0 <= centre_y < y1 else "rest"
                entry = figures[key]
                entry[0] += capacity
                entry[1] += usage
                entry[2] += 1
                entry[3] += capacity > 0 and usage >= capacity
        total_capacity += figures["window"][0] + figures["rest"][0]
        text = []
        for key in ("window", "rest"):
            capacity, usage, tiles, full = figures[key]
            share = 100.0 * usage / capacity if capacity else 0.0
            text.append(f"{key} use {share:5.1f}%, full tiles {100.0 * full / max(tiles, 1):5.1f}%")
        print(f"{name}  " + "  |  ".join(text))
    if total_capacity == 0:
        print("grt_usage: the GCell grid holds no capacity (no global route saved)", file=sys.stderr)
        return 2
    return 0


# openroad's Python prints a traceback for SystemExit, so the status is left with os._exit
if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)
