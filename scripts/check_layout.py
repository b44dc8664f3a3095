#!/usr/bin/env python3
"""Hold the final layout to the partition utilization and channel targets."""

import argparse
import sys

from check_floorplan import (DEF_ORIENTATIONS, SRAM_MASTER, UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT,
                             read_def, read_lef_sizes, row_outline, utilization_areas)

LANE_MASTER = "chert_lane"
LANES = 4
CHANNEL_MAX_UM = 12.0
EDGE_TOLERANCE_UM = 0.001


def outline(location, size):
    width, height = size
    x, y, orientation = location
    if DEF_ORIENTATIONS[orientation] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_lane(design, sizes):
    failures = []
    _, core = row_outline(design, sizes)
    macro_boxes = [outline(c["location"], sizes[SRAM_MASTER]) for c in design["components"].values()
                   if c["master"] == SRAM_MASTER]
    cell_area, free = utilization_areas(design["components"], sizes, core, macro_boxes)
    if free <= 0:
        return [f"utilization: the macros fill the core ({free:.0f} um2 free)"]
    utilization = 100.0 * cell_area / free
    print(f"lane utilization {utilization:.1f}% ({cell_area:.0f} um2 of cells and taps, "
          f"{free:.0f} um2 of core less {len(macro_boxes)} macros)")
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        failures.append(f"lane utilization {utilization:.1f}% is outside {UTILIZATION_PCT} +/- "
                        f"{UTILIZATION_TOLERANCE_PCT}%")
    return failures


def check_top(design, lane_size):
    failures = []
    lanes = sorted((outline(c["location"], lane_size), name) for name, c in design["components"].items()
                   if c["master"] == LANE_MASTER)
    if len(lanes) != LANES:
        return [f"channels: {len(lanes)} instances of {LANE_MASTER} placed, not {LANES}"]

    # channels between neighbours, west to east
    for (west, west_name), (east, east_name) in zip(lanes, lanes[1:]):
        channel = east[0] - west[2]
        print(f"channel {west_name} to {east_name} {channel:.3f} um")
        if channel < 0:
            failures.append(f"channels: {west_name} and {east_name} overlap by {-channel:.3f} um")
        elif channel > CHANNEL_MAX_UM:
            failures.append(f"channels: {channel:.3f} um between {west_name} and {east_name} is over "
                            f"{CHANNEL_MAX_UM} um")

    # abreast, each south edge on the operand strip's north edge, which the westmost lane gives
    south = lanes[0][0][1]
    for box, name in lanes:
        print(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})")
        if abs(box[1] - south) > EDGE_TOLERANCE_UM:
            failures.append(f"lanes: {name} stands {box[1] - south:.3f} um above {lanes[0][1]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-def", required=True, help="the lane's final layout")
    parser.add_argument("--lane-lef", action="append", required=True, help="LEF files for the lane's cells and SRAMs")
    parser.add_argument("--top-def", required=True, help="the top's final layout")
    args = parser.parse_args()

    # The lanes' outlines in the top are the lane's own die, not its abstract, so that a stale
    # abstract shows as an overlap or a wide channel.
    try:
        lane = read_def(args.lane_def)
        failures = check_lane(lane, read_lef_sizes(args.lane_lef))
        lane_size = (lane["die"][2] - lane["die"][0], lane["die"][3] - lane["die"][1])
        failures += check_top(read_def(args.top_def), lane_size)
    except Exception as error:
        print(f"ERROR check-layout cannot run: {type(error).__name__}: {error}")
        return 2

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(failures)} failed" if failures else "utilization and channel targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
