#!/usr/bin/env python3
"""Draw the static drop of supply nets from analyze_power_grid's voltage files as a PNG, one panel
a net from north to south, and name each net's worst point."""

import argparse
import csv
import math
import re
import struct
import zlib

from check_floorplan import DEF_ORIENTATIONS, def_statements, read_lef_sizes

# the flow's names of filler, endcap, tap and decap cells, which draw no current of their own
PHYSICAL_PREFIXES = ("FILLER_", "PHY_EDGE_ROW", "TAP_", "DECAP_")
GAP_PIXELS = 12


def read_voltages(path):
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                continue
            points.append((x, y, volts, row["Instance"].replace("\\", ""), row.get("Terminal", "")))
    if not points:
        raise SystemExit(f"{path} holds no voltages")
    return points


def read_macros(def_path, lef_paths):
    sizes = read_lef_sizes(lef_paths)
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macros = []
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        if not placed or words[2] not in sizes:
            continue
        width, height = sizes[words[2]]
        if DEF_ORIENTATIONS[placed.group(3)] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = float(placed.group(1)) / units, float(placed.group(2)) / units
        macros.append((words[1].replace("\\", ""), x, y, x + width, y + height))
    return macros


def read_macro_table(path):
    with open(path) as handle:
        return [(row[0], *(float(field) for field in row[1:5])) for row in csv.reader(handle) if row]


def drops(points, supply):
    # a ground net sits near 0 V and a power net near the supply, so the median tells them apart
    median = sorted(volts for _, _, volts, _, _ in points)[len(points) // 2]
    ground = median < supply / 2
    return [(x, y, volts if ground else supply - volts, name) for x, y, volts, name, _ in points]


def worst_point(net_drops):
    worst = max(drop for _, _, drop, _ in net_drops)
    tied = [point for point in net_drops if point[2] >= worst - 1e-9]
    logic = [point for point in tied if not point[3].startswith(PHYSICAL_PREFIXES)]
    return (logic or tied)[0]


def nearest_logic(net_drops, point):
    x, y = point[0], point[1]
    candidates = [other for other in net_drops if not other[3].startswith(PHYSICAL_PREFIXES)]
    if not candidates:
        return None
    return min(candidates, key=lambda other: math.hypot(other[0] - x, other[1] - y))


def colour(share):
    # green at no drop, through yellow to red at the limit, magenta above it
    if share > 1:
        return (200, 0, 200)
    share = max(0.0, share)
    if share < 0.5:
        return (int(510 * share), 170, 0)
    return (255, int(170 * (2 - 2 * share)), 0)


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_panel(net_drops, macros, extent, limit_volts, cell, scale, worst):
    x_max, y_max = extent
    width, height = int(x_max * scale) + 1, int(y_max * scale) + 1
    canvas = [[255] * (3 * width) for _ in range(height)]

    def paint(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            canvas[height - 1 - y][3 * x:3 * x + 3] = rgb

    # each cell of the map takes the worst drop of the pins in it
    bins = {}
    for x, y, drop, _ in net_drops:
        key = (int(x // cell), int(y // cell))
        bins[key] = max(bins.get(key, 0.0), drop)

    # a macro is one point in the file, so its drop fills its outline
    for name, x0, y0, x1, y1 in macros:
        inside = [drop for x, y, drop, instance in net_drops if instance == name]
        if inside:
            rgb = colour(max(inside) / limit_volts)
            for py in range(int(y0 * scale), int(y1 * scale)):
                for px in range(int(x0 * scale), int(x1 * scale)):
                    paint(px, py, rgb)

    size = max(1, int(cell * scale))
    for (column, row), drop in bins.items():
        rgb = colour(drop / limit_volts)
        for py in range(int(row * cell * scale), int(row * cell * scale) + size):
            for px in range(int(column * cell * scale), int(column * cell * scale) + size):
                paint(px, py, rgb)

    for _, x0, y0, x1, y1 in macros:
        for px in range(int(x0 * scale), int(x1 * scale) + 1):
            paint(px, int(y0 * scale), (0, 0, 0))
            paint(px, int(y1 * scale), (0, 0, 0))
        for py in range(int(y0 * scale), int(y1 * scale) + 1):
            paint(int(x0 * scale), py, (0, 0, 0))
            paint(int(x1 * scale), py, (0, 0, 0))

    # a blue cross on the worst point
    centre_x, centre_y = int(worst[0] * scale), int(worst[1] * scale)
    for offset in range(-8, 9):
        for thickness in (-1, 0, 1):
            paint(centre_x + offset, centre_y + thickness, (0, 0, 255))
            paint(centre_x + thickness, centre_y + offset, (0, 0, 255))
    return width, canvas


def legend(width, scale_pixels):
    # a bar from no drop to the limit, then the colour above it
    rows = []
    for _ in range(scale_pixels):
        row = []
        for px in range(width):
            share = px / max(1, width - 1) * 1.1
            row.extend(colour(share))
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", nargs="+", help="NET.voltage.csv files, one panel each")
    parser.add_argument("--image", required=True, help="PNG to write")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--limit", type=float, required=True, help="drop in percent of the supply drawn red")
    parser.add_argument("--def", dest="def_path", help="DEF of the layout, for the macro outlines")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the macros to outline")
    parser.add_argument("--macros", help="or a table of macro outlines (name, x0, y0, x1, y1 in um)")
    parser.add_argument("--cell", type=float, default=1.0, help="map cell in um")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    arguments = parser.parse_args()
    if arguments.def_path and not arguments.lef:
        parser.error("--def needs the macros' LEFs (--lef)")

    macros = []
    if arguments.def_path:
        macros = read_macros(arguments.def_path, arguments.lef)
    elif arguments.macros:
        macros = read_macro_table(arguments.macros)
    limit_volts = arguments.supply * arguments.limit / 100
    panels = []
    extent = [0.0, 0.0]
    for path in arguments.voltages:
        net_drops = drops(read_voltages(path), arguments.supply)
        extent[0] = max(extent[0], max(x for x, _, _, _ in net_drops), *(m[3] for m in macros))
        extent[1] = max(extent[1], max(y for _, y, _, _ in net_drops), *(m[4] for m in macros))
        panels.append((path, net_drops))

    canvas = []
    width = 0
    for path, net_drops in panels:
        worst = worst_point(net_drops)
        share = 100 * worst[2] / arguments.supply
        print(f"{path}: worst {1000 * worst[2]:.2f} mV ({share:.2f}% of {arguments.supply:g} V, limit "
              f"{arguments.limit:g}%) at ({worst[0]:.3f}, {worst[1]:.3f}) um, instance {worst[3]}")
        near = nearest_logic(net_drops, worst)
        if near and near[3] != worst[3]:
            print(f"  nearest logic cell {near[3]} at ({near[0]:.3f}, {near[1]:.3f}) um, "
                  f"{1000 * near[2]:.2f} mV")
        width, rows = draw_panel(net_drops, macros, extent, limit_volts, arguments.cell, arguments.scale, worst)
        if canvas:
            canvas.extend([[255] * (3 * width) for _ in range(GAP_PIXELS)])
        canvas.extend(rows)
    canvas.extend([[255] * (3 * width) for _ in range(GAP_PIXELS)])
    canvas.extend(legend(width, GAP_PIXELS))
    write_png(arguments.image, width, len(canvas), canvas)
    print(f"picture {arguments.image}: green no drop, red at {arguments.limit:g}%, magenta above, "
          f"blue cross on the worst point")


if __name__ == "__main__":
    main()
