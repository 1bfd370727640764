#!/usr/bin/env python3
"""Renders the block as a small PNG: macros in grey, standard-cell density in green, clock trunks in colour."""
import struct
import sys
import zlib

SCALE = 2.0  # pixels a micron
TRUNK_COLOURS = {"a": [80, 200, 255], "b": [255, 90, 220], "c": [255, 230, 60]}


def png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(data_path, png_path):
    die = None
    macros = []
    cells = []
    trunks = []
    with open(data_path) as data:
        for line in data:
            fields = line.split()
            if fields[0] == "die":
                die = (float(fields[1]), float(fields[2]))
            elif fields[0] == "macro":
                macros.append(tuple(map(float, fields[1:])))
            elif fields[0] == "cell":
                cells.append(tuple(map(float, fields[1:])))
            elif fields[0] == "trunk":
                trunks.append((fields[1], *map(float, fields[2:6])))
            elif fields[0] == "head":
                print(f"trunk {fields[1]}: head {fields[2]}")
            else:
                raise SystemExit(f"unparsed line: {line.strip()}")
    if die is None or not cells:
        raise SystemExit("no die or no cells in the picture data")

    width = int(die[0] * SCALE) + 1
    height = int(die[1] * SCALE) + 1
    area = [[0.0] * width for _ in range(height)]
    for x0, y0, x1, y1 in cells:
        column = min(int((x0 + x1) / 2 * SCALE), width - 1)
        row = min(int((y0 + y1) / 2 * SCALE), height - 1)
        area[row][column] += (x1 - x0) * (y1 - y0) * SCALE * SCALE

    rows = []
    for row in range(height - 1, -1, -1):
        pixels = []
        for column in range(width):
            density = min(area[row][column], 1.0)
            pixels += [20, int(35 + 130 * density), 30]
        rows.append(pixels)
    for x0, y0, x1, y1 in macros:
        for row in range(int(y0 * SCALE), min(int(y1 * SCALE), height)):
            for column in range(int(x0 * SCALE), min(int(x1 * SCALE), width)):
                rows[height - 1 - row][3 * column:3 * column + 3] = [150, 150, 160]
    for trunk, x0, y0, x1, y1 in trunks:
        colour = TRUNK_COLOURS.get(trunk, [255, 255, 255])
        corner = (x1, y0)
        for (ax, ay), (bx, by) in (((x0, y0), corner), (corner, (x1, y1))):
            steps = int(max(abs(bx - ax), abs(by - ay)) * SCALE) + 1
            for step in range(steps + 1):
                x = ax + (bx - ax) * step / steps
                y = ay + (by - ay) * step / steps
                for column in range(int(x * SCALE), min(int(x * SCALE) + 2, width)):
                    for row in range(int(y * SCALE), min(int(y * SCALE) + 2, height)):
                        rows[height - 1 - row][3 * column:3 * column + 3] = colour
    png(png_path, width, height, rows)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
