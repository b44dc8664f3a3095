#!/usr/bin/env python3
"""Table of the figures of every level and revision, from the sign-off reports and the flat timing runs."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import Unreadable, parse  # noqa: E402

MODES = ("func", "shift")
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
LANES = 4


class Missing(Exception):
    pass


def figure(report, name, scale=1.0):
    value = report["figures"].get(name)
    if value is None:
        raise Missing(f"{report['path']} has no figure {name}")
    return value * scale


def ir_drop(report, net):
    items = report["checks"].get("ir", {}).get("items", [])
    for item in items:
        if item.get("name") == f"drop/{net}":
            match = re.match(r"\s*(-?\d+(?:\.\d+)?) %", item.get("text", ""))
            if match:
                return float(match.group(1))
    raise Missing(f"{report['path']} gives no IR drop of {net}")


def clock_insertion(report, corner):
    names = [name for name in report["figures"] if re.fullmatch(rf"clock_arrival_\w+_func_{corner}_ns", name)]
    if len(names) != 1:
        raise Missing(f"{report['path']} has {len(names)} clock arrival figures of mode func at {corner}, not one")
    return figure(report, names[0], 1000.0)


def signoff_rows():
    rows = [("verdict", lambda report: report["verdict"])]
    for check in ("setup", "hold"):
        for mode in MODES:
            for corner, _ in CORNERS:
                name = f"{check}_slack_{mode}_{corner}_ns"
                rows.append((f"{check} slack, {mode}, {corner} (ps)",
                             lambda report, name=name: f"{figure(report, name, 1000.0):+.1f}"))
    for corner, _ in CORNERS:
        rows.append((f"clock insertion, {corner} (ps)",
                     lambda report, corner=corner: f"{clock_insertion(report, corner):.1f}"))
    rows += [
        ("clock skew (ps)", lambda report: f"{figure(report, 'clock_skew_ns', 1000.0):.1f}"),
        ("port skew (ps)", lambda report: f"{figure(report, 'port_skew_ns', 1000.0):.1f}"),
        ("IR drop, VDD (%)", lambda report: f"{ir_drop(report, 'VDD'):.2f}"),
        ("IR drop, VSS (%)", lambda report: f"{ir_drop(report, 'VSS'):.2f}"),
        ("power (mW)", lambda report: f"{figure(report, 'power_mw'):.1f}"),
        ("utilization, sign-off's (%)", lambda report: f"{figure(report, 'utilisation_pct'):.1f}"),
        ("placed cells", lambda report: f"{figure(report, 'placed_cells'):,.0f}"),
        ("synthesized cells", lambda report: f"{figure(report, 'synth_cells'):,.0f}"),
    ]
    return rows


def flat_rows():
    rows = []
    for check in ("setup", "hold"):
        for mode in MODES:
            for corner, name in CORNERS:
                rows.append((f"{check} slack, {mode}, {corner} (ps)",
                             lambda sessions, key=(name, mode), check=check:
                             f"{sessions[key]['slack'][check]:+.1f}"))
    for corner, name in CORNERS:
        rows.append((f"clock insertion, top registers, {corner} (ps)",
                     lambda sessions, name=name:
                     f"{sessions[(name, 'func')]['arrival']['top_registers']['mean']:.1f}"))
        rows.append((f"lanes from the top registers, worst, {corner} (ps)",
                     lambda sessions, name=name: f"{lane_offset(sessions[(name, 'func')]):+.1f}"))
    return rows


def lane_offset(found):
    top = found["arrival"]["top_registers"]["mean"]
    offsets = [found["arrival"][f"u_lane{lane}_registers"]["mean"] - top for lane in range(LANES)]
    return max(offsets, key=abs)


def read_manifest(folder):
    path = folder / "manifest.tsv"
    if not path.is_file():
        raise Missing(f"{path} does not exist: run make handoff for this revision")
    checksums = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or fields[0] == "file":
            continue
        checksums[fields[0]] = fields[2]
    return checksums


def read_report(folder, checksum):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    report = json.loads(path.read_text())
    report["path"] = str(path)
    if checksum not in report.get("inputs", {}).values():
        raise Missing(f"{path} was not made on the handed-off database (sha256 {checksum[:12]})")
    return report


def read_flat(folder):
    sessions = {}
    for _, corner in CORNERS:
        for mode in MODES:
            try:
                sessions[(corner, mode)] = parse(folder / "flat_timing" / f"{corner}_{mode}" / "results.txt")
            except Unreadable as error:
                raise Missing(f"flat timing: {error}")
    return sessions


def simple_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(entry.ljust(width) for entry, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(entry.ljust(width) for entry, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", nargs=4, action="append", required=True,
                        metavar=("NAME", "HANDOFF", "LANE_SIGNOFF", "TOP_SIGNOFF"),
                        help="a revision, its hand-off folder and the folders of its two sign-off runs")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    # every figure of every revision, or none
    columns = []
    try:
        for name, handoff, lane_signoff, top_signoff in args.revision:
            handoff = Path(handoff)
            checksums = read_manifest(handoff)
            for database in ("chert_lane.odb", "chert_rf.odb"):
                if database not in checksums:
                    raise Missing(f"{handoff}/manifest.tsv lists no {database}")
            lane = read_report(lane_signoff, checksums["chert_lane.odb"])
            top = read_report(top_signoff, checksums["chert_rf.odb"])
            flat = read_flat(handoff)
            column = {}
            for level, report in (("chert_lane", lane), ("chert_rf", top)):
                column[(level, "run")] = f"{report['name']}, {checksums[level + '.odb'][:8]}"
                for label, value in signoff_rows():
                    column[(level, label)] = value(report)
            column[("flat", "run")] = f"{handoff}/flat_timing"
            for label, value in flat_rows():
                column[("flat", label)] = value(flat)
            columns.append((name, column))
    except (Missing, KeyError, OSError, json.JSONDecodeError) as error:
        print(f"ERROR figures: {error}")
        return 1

    rows = [["level", "figure"] + [name for name, _ in columns]]
    labels = ([("chert_lane", "run")] + [("chert_lane", label) for label, _ in signoff_rows()]
              + [("chert_rf", "run")] + [("chert_rf", label) for label, _ in signoff_rows()]
              + [("flat", "run")] + [("flat", label) for label, _ in flat_rows()])
    for level, label in labels:
        rows.append([level, label] + [column[(level, label)] for _, column in columns])

    title = "Hand-off figures"
    text = [".. generated by scripts/figures.py (make handoff-figures), do not edit", "", title, "=" * len(title), "",
            "Each column is one revision. The chert_lane and chert_rf rows come from the sign-off run named in their",
            "run row, on the database whose sha256 begins as shown, and the flat rows from flat timing of both",
            "levels' final netlists with that run's parasitics. Slack counts the specification's uncertainty and",
            "5% OCV. Clock insertion is the mean clock arrival at the level's own registers in mode func, and the",
            "lanes' offset is the mean arrival at a lane's registers less the top's, the largest of the four.",
            "Sign-off's utilization counts the macros, and is not the partition utilization of the",
            "specification. Every figure through an SRAM rests on typical-only views and is an estimate.", ""]
    text += simple_table(rows)
    print("\n".join(simple_table(rows)))
    if args.out:
        args.out.write_text("\n".join(text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
