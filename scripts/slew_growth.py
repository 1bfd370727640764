#!/usr/bin/env python3
"""Growth of each net's worst load slew between two readings written by scripts/net_slews.tcl.

    python3 scripts/slew_growth.py BEFORE.txt AFTER.txt [--floor PS]

Nets are grouped by their number of loads; a group's ratios are AFTER / BEFORE for the nets whose
BEFORE slew is above the floor. Used for runs/sign_718bda0.rst (global-route SPEF at SS against
signoff's FF parasitics)."""
import argparse
import sys

GROUPS = [(8, 15), (16, 31), (32, 47), (48, 63), (64, None)]


def read(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) < 5:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            nets[fields[0]] = (int(fields[3]), float(fields[4]), fields[2])
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--floor", type=float, default=120.0, help="ps of BEFORE slew a net needs")
    args = parser.parse_args()
    before, after = read(args.before), read(args.after)
    common = [name for name in before if name in after]
    if not common:
        sys.exit("the two readings share no net")
    print(f"{'loads':>10} {'nets':>6} {'median':>7} {'p95':>6} {'max':>6} {'worst after ps':>15}")
    for low, high in GROUPS:
        rows = sorted((after[n][1] / before[n][1], after[n][1]) for n in common
                      if before[n][1] > args.floor and low <= before[n][0] and (high is None or before[n][0] <= high))
        label = f"{low}-{high}" if high else f"{low}+"
        if not rows:
            print(f"{label:>10} {0:>6}")
            continue
        ratios = [r for r, _ in rows]
        print(f"{label:>10} {len(rows):>6} {ratios[len(ratios) // 2]:7.2f} {ratios[int(len(ratios) * 0.95)]:6.2f} "
              f"{ratios[-1]:6.2f} {max(s for _, s in rows):15.0f}")


if __name__ == "__main__":
    main()
