#!/usr/bin/env python3
"""Draw the global route's congestion map of chert_rf as a PNG, with the macro outlines."""

import argparse
import csv
import struct
import zlib

SCALE = 2.0


def read_gcells(path):
    gcells = []
    with open(path) as handle:
        for row in csv.reader(handle):
            try:
                x0, y0, x1, y1, value = (float(field) for field in row[:5])
            except ValueError:
                continue
            gcells.append((x0, y0, x1, y1, value))
    if not gcells:
        raise SystemExit(f"{path} holds no gcells")
    return gcells


def read_macros(path):
    with open(path) as handle:
        return [tuple(float(field) for field in row[1:5]) for row in csv.reader(handle) if row]


def colour(usage):
    # green below half the capacity, through yellow to red at full, magenta above
    if usage > 100:
        return (200, 0, 200)
    share = max(0.0, min(1.0, (usage - 50) / 50))
    if share < 0.5:
        return (int(510 * share), 170, 0)
    return (255, int(170 * (2 - 2 * share)), 0)


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(pixels[y]) for y in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("congestion")
    parser.add_argument("macros")
    parser.add_argument("image")
    arguments = parser.parse_args()

    gcells = read_gcells(arguments.congestion)
    macros = read_macros(arguments.macros)

    # a macro's own gcells have no routing resource below its top layer, so they are drawn grey
    # and left out of the figure
    def inside_macro(cell):
        x = (cell[0] + cell[2]) / 2
        y = (cell[1] + cell[3]) / 2
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros)

    width = int(max(cell[2] for cell in gcells) * SCALE) + 1
    height = int(max(cell[3] for cell in gcells) * SCALE) + 1
    canvas = [[255] * (3 * width) for _ in range(height)]

    def paint(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            canvas[height - 1 - y][3 * x:3 * x + 3] = rgb

    open_cells = []
    for cell in gcells:
        x0, y0, x1, y1, usage = cell
        if inside_macro(cell):
            rgb = (200, 200, 200)
        else:
            rgb = colour(usage)
            open_cells.append(cell)
        for y in range(int(y0 * SCALE), int(y1 * SCALE)):
            for x in range(int(x0 * SCALE), int(x1 * SCALE)):
                paint(x, y, rgb)

    for x0, y0, x1, y1 in macros:
        for x in range(int(x0 * SCALE), int(x1 * SCALE) + 1):
            paint(x, int(y0 * SCALE), (0, 0, 0))
            paint(x, int(y1 * SCALE), (0, 0, 0))
        for y in range(int(y0 * SCALE), int(y1 * SCALE) + 1):
            paint(int(x0 * SCALE), y, (0, 0, 0))
            paint(int(x1 * SCALE), y, (0, 0, 0))

    write_png(arguments.image, width, height, canvas)
    usages = sorted(cell[4] for cell in open_cells)
    worst = usages[-1]
    above = sum(1 for usage in usages if usage > 90)
    print(f"{len(open_cells)} gcells outside the macros, worst usage {worst:.1f}%, "
          f"{above} above 90%, picture {arguments.image}")


if __name__ == "__main__":
    main()
