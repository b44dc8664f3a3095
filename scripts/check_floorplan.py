#!/usr/bin/env python3
"""Hold a placed lane and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 2.0
TOP_LAYER = "M6"
NORTH_PREFIXES = ("clk", "rst_n", "scan_", "rd_", "cst_", "wr_")
SOUTH_PREFIXES = ("opnd_",)
SRAM_MASTER = "fakeram7_256x32"
COMPONENTS = 4
SOURCES = 3
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                    "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_make_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        return []
    return [s.strip() for s in body.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", text, re.M):
        site, x, y, count, step = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count) * float(step) / units))

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        location = None
        if placed:
            location = (float(placed.group(2)) / units, float(placed.group(3)) / units, placed.group(4))
        components[words[1]] = {"master": words[2], "status": placed.group(1) if placed else None,
                                "location": location}

    pins = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pins[name] = {"layer": layer.group(1) if layer else None,
                      "location": (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None,
                      "use": use.group(1) if use else "SIGNAL"}

    nets = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = set(re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]))

    special_layers = set()
    for statement in def_statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))

    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def row_outline(design, sizes):
    rows = [(x, y, x + length, y + sizes[site][1]) for site, x, y, length in design["rows"]]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    return rows, core


def utilization_areas(components, sizes, core, macro_boxes):
    cell_area = 0.0
    for component in components.values():
        master = component["master"]
        if master == SRAM_MASTER or master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        cell_area += width * height
    free = (core[2] - core[0]) * (core[3] - core[1]) - sum(
        (box[2] - box[0]) * (box[3] - box[1]) for box in macro_boxes)
    return cell_area, free


def check(design, sizes, settings, chains_path):
    failures = []
    components = design["components"]
    rows, core = row_outline(design, sizes)
    core_width = core[2] - core[0]

    macros = {}
    for name, component in components.items():
        if component["master"] == SRAM_MASTER:
            width, height = sizes[SRAM_MASTER]
            x, y, orientation = component["location"]
            macros[name] = {"box": (x, y, x + width, y + height), "orientation": DEF_ORIENTATIONS[orientation],
                            "status": component["status"]}

    # utilization: cells and taps over the core less the macros
    cell_area, free = utilization_areas(components, sizes, core, [m["box"] for m in macros.values()])
    if free <= 0:
        return failures + [f"utilization: the macros fill the core ({free:.0f} um2 free)"]
    # a placed design is held to the final target less the growth that the clock tree and repair add
    utilization = 100.0 * cell_area / free
    growth = float(settings.get("LANE_PLACED_GROWTH", 0))
    target = UTILIZATION_PCT - growth
    print(f"utilization {utilization:.1f}% ({cell_area:.0f} um2 of {free:.0f} um2), target {target:.1f}%")
    if abs(utilization - target) > UTILIZATION_TOLERANCE_PCT:
        failures.append(f"utilization {utilization:.1f}% is outside {target:.1f} +/- {UTILIZATION_TOLERANCE_PCT}%")

    # keep-outs: no row within the halo of a macro
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    for name, macro in macros.items():
        box = macro["box"]
        keep_out = (box[0] - halo_x + 1e-3, box[1] - halo_y + 1e-3, box[2] + halo_x - 1e-3, box[3] + halo_y - 1e-3)
        for row in rows:
            if overlaps(keep_out, row):
                failures.append(f"keep-out: a row at ({row[0]:.3f}, {row[1]:.3f}) enters the halo of {name}")
                break

    # macros: 16 fixed, never turned, banks 0 and 2 mirrored west of the channel, 0 and 1 on top
    if len(macros) != 16:
        failures.append(f"macros: {len(macros)} bank SRAMs placed, not 16")
    columns = defaultdict(dict)
    for name, macro in macros.items():
        match = re.search(r"bank(\d)_comp(\d)", name)
        if not match:
            failures.append(f"macros: {name} is named for no bank and component")
            continue
        bank, component = int(match.group(1)), int(match.group(2))
        columns[component][bank] = macro
        expected = "MY" if bank % 2 == 0 else "R0"
        if macro["orientation"] != expected:
            failures.append(f"macros: {name} is {macro['orientation']}, not {expected}")
        if macro["status"] != "FIXED":
            failures.append(f"macros: {name} is {macro['status']}, not FIXED")
        centre = (macro["box"][0] + macro["box"][2]) / 2
        if int((centre - core[0]) / (core_width / COMPONENTS)) != component:
            failures.append(f"macros: {name} lies outside the column of component {component}")
    for component, banks in columns.items():
        if len(banks) != 4:
            continue
        for west, east in ((0, 1), (2, 3)):
            if banks[west]["box"][2] > banks[east]["box"][0]:
                failures.append(f"macros: component {component} banks {west} and {east} do not face a channel")
        if banks[0]["box"][1] < banks[2]["box"][3] or banks[1]["box"][1] < banks[3]["box"][3]:
            failures.append(f"macros: component {component} banks 0 and 1 are not above banks 2 and 3")

    # pins: sides, layers and the operand order under the columns
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        failures.append(f"layers: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    top_index = LAYER_ORDER.index(TOP_LAYER)
    die = design["die"]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            failures.append(f"pins: {name} is not placed")
            continue
        x, y = pin["location"]
        side = "north" if abs(y - die[3]) < 1.0 else "south" if abs(y - die[1]) < 1.0 else "other"
        wanted = "north" if name.startswith(NORTH_PREFIXES) else "south" if name.startswith(SOUTH_PREFIXES) else None
        if side != wanted:
            failures.append(f"pins: {name} is on the {side} edge, not the {wanted}")
        if pin["layer"] not in LAYER_ORDER or LAYER_ORDER.index(pin["layer"]) > top_index:
            failures.append(f"layers: pin {name} is on {pin['layer']}")
    spans = []
    for component in range(COMPONENTS):
        xs = []
        for source in range(SOURCES):
            for bit in range(32):
                pin = design["pins"].get(f"opnd_data[{128 * source + 32 * component + bit}]")
                if pin and pin["location"]:
                    xs.append(pin["location"][0])
        if len(xs) != 32 * SOURCES:
            failures.append(f"pins: component {component} has {len(xs)} operand pins placed")
            continue
        left = core[0] + component * core_width / COMPONENTS
        if min(xs) < left or max(xs) > left + core_width / COMPONENTS:
            failures.append(f"pins: component {component} operands leave its column")
        spans.append((min(xs), max(xs)))
    for west, east in zip(spans, spans[1:]):
        if west[1] >= east[0]:
            failures.append("pins: operand components are not in order x to w from west to east")

    # supply layers: nothing above the top layer
    for layer in design["special_layers"]:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top_index:
            failures.append(f"layers: supply wires on {layer}")

    # chains: the configured count, balanced, every scan flop once, stitched in the listed order
    expected_chains = int(settings.get("LANE_CHAINS", 0))
    order = defaultdict(list)
    with open(chains_path) as handle:
        next(handle)
        for line in handle:
            chain, position, instance = line.rstrip("\n").split("\t")
            order[int(chain)].append((int(position), instance))
    if sorted(order) != list(range(expected_chains)):
        failures.append(f"chains: {len(order)} chains listed, not {expected_chains}")
    lengths = [len(entries) for entries in order.values()]
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chains: lengths {min(lengths)} to {max(lengths)} are not balanced")
    flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    listed = [instance for entries in order.values() for _, instance in entries]
    if len(listed) != len(set(listed)) or set(listed) != flops:
        failures.append(f"chains: {len(set(listed))} flops listed, {len(flops)} scan flops placed")
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net
    for chain, entries in order.items():
        entries.sort()
        for (_, previous), (position, instance) in zip(entries, entries[1:]):
            if net_of.get((instance, "SI")) is None or net_of.get((instance, "SI")) != net_of.get((previous, "QN")):
                failures.append(f"chains: chain {chain} is broken at position {position} ({instance})")
                break
        for _, instance in entries:
            if (instance, "SE") not in net_of:
                failures.append(f"chains: {instance} has no scan enable")
                break

    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed design")
    parser.add_argument("--lef", action="append", required=True, help="LEF files for cell and macro sizes")
    parser.add_argument("--settings", action="append", required=True, help="flow settings (make), later ones win")
    parser.add_argument("--chains", required=True, help="chain order written by the stitch")
    args = parser.parse_args()

    failures = check(read_def(args.def_path), read_lef_sizes(args.lef), read_make_settings(args.settings), args.chains)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
