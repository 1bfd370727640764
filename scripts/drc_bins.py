#!/usr/bin/env python3
"""Bin the detailed router's violation report (detailed_route -output_drc) by layer and by
square tiles of the core, to show where the router's faults gather.

usage: drc_bins.py REPORT [TILE_UM] [TOP]

Every violation must carry a 'bbox = ( x1, y1 ) - ( x2, y2 ) on Layer L' line; a violation
without one, or a report with none, is an error, not a zero."""
import collections
import re
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    report = sys.argv[1]
    tile = float(sys.argv[2]) if len(sys.argv) > 2 else 10.0
    top = int(sys.argv[3]) if len(sys.argv) > 3 else 15
    box = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")
    kinds = collections.Counter()
    layers = collections.Counter()
    tiles = collections.Counter()
    kind = None
    count = 0
    with open(report) as lines:
        for line in lines:
            if line.startswith("violation type:"):
                if kind is not None:
                    sys.exit(f"violation '{kind}' has no bbox line")
                kind = line.split(":", 1)[1].strip()
                continue
            match = box.search(line)
            if match:
                if kind is None:
                    sys.exit(f"bbox line outside a violation: {line.strip()}")
                x1, y1, x2, y2 = (float(v) for v in match.groups()[:4])
                layer = match.group(5)
                kinds[kind] += 1
                layers[layer] += 1
                tiles[(int((x1 + x2) / 2 // tile), int((y1 + y2) / 2 // tile))] += 1
                count += 1
                kind = None
    if kind is not None:
        sys.exit(f"violation '{kind}' has no bbox line")
    if count == 0:
        sys.exit(f"{report}: no violation read")
    print(f"{count} violations in {report}")
    print("by type: " + ", ".join(f"{k} {v}" for k, v in kinds.most_common()))
    print("by layer: " + ", ".join(f"{k} {v}" for k, v in layers.most_common()))
    print(f"{len(tiles)} tiles of {tile:g} um hold violations; the {top} with the most:")
    shown = 0
    for (tx, ty), value in tiles.most_common(top):
        shown += value
        print(f"  x {tx * tile:6.0f}-{(tx + 1) * tile:<6.0f} y {ty * tile:6.0f}-{(ty + 1) * tile:<6.0f} {value}")
    print(f"those {top} tiles hold {shown} ({100.0 * shown / count:.1f}%)")


if __name__ == "__main__":
    main()
