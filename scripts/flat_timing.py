#!/usr/bin/env python3
"""Time both levels flat at every corner and mode, and hold the lanes' clock arrival to the top's."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LANES = 4
ARRIVAL_OFFSET_MAX_PS = 30.0
SCRIPT = Path(__file__).resolve().with_name("flat_timing.tcl")

LINE_PATTERNS = {
    "design": re.compile(r"^design (instances|lanes) (\d+)$"),
    "annotation": re.compile(r"^annotation (unannotated|partial) (\d+)$"),
    "slack": re.compile(r"^slack (setup|hold) (-?\d+\.\d+)$"),
    "arrival": re.compile(r"^arrival ((?:top|u_lane\d+)_(?:registers|srams)) (\d+) (\d+) "
                          r"(-?\d+\.\d+|-) (-?\d+\.\d+|-) (-?\d+\.\d+|-)$"),
}


# the sign-off run's parasitics folder names each file by its corner
SPEF_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


class Unreadable(Exception):
    pass


def run_session(args, corner, mode, sdc):
    out = args.out / f"{corner}_{mode}"
    out.mkdir(parents=True, exist_ok=True)
    results = out / "results.txt"
    results.unlink(missing_ok=True)
    env = dict(os.environ,
               FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_SDC=str(sdc), FLAT_OUT=str(out),
               FLAT_LIB_DIR=str(args.lib_dir),
               FLAT_TOP_NETLIST=str(args.top_netlist), FLAT_LANE_NETLIST=str(args.lane_netlist),
               FLAT_TOP_SPEF=str(args.top_parasitics / f"{SPEF_NAMES[corner]}.spef"),
               FLAT_LANE_SPEF=str(args.lane_parasitics / f"{SPEF_NAMES[corner]}.spef"))
    command = [args.sta, "-no_init", "-no_splash", "-exit", str(SCRIPT)]
    with open(out / "sta.log", "w") as log:
        try:
            status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return f"{corner} {mode}: sta timed out after {args.timeout} s (see {out}/sta.log)"
        except OSError as error:
            return f"{corner} {mode}: sta cannot start: {error}"
    if status != 0:
        return f"{corner} {mode}: sta ended with status {status} (see {out}/sta.log)"
    return None


def parse(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} does not end with 'end'")
    found = {"design": {}, "annotation": {}, "slack": {}, "arrival": {}}
    for line in lines[:-1]:
        key = line.split(" ", 1)[0]
        match = LINE_PATTERNS.get(key) and LINE_PATTERNS[key].match(line)
        if not match:
            raise Unreadable(f"{path}: unparsed line '{line}'")
        if key == "arrival":
            group, reached, unreached = match.group(1), int(match.group(2)), int(match.group(3))
            values = [None if v == "-" else float(v) for v in match.groups()[3:]]
            found[key][group] = {"reached": reached, "unreached": unreached,
                                 "min": values[0], "max": values[1], "mean": values[2]}
        elif key == "slack":
            found[key][match.group(1)] = float(match.group(2))
        else:
            found[key][match.group(1)] = int(match.group(2))
    return found


def judge(corner, mode, found):
    """Return (problems that leave the data incomplete, misses against the targets)."""
    where = f"{corner} {mode}"
    incomplete = []
    misses = []
    if found["design"].get("lanes") != LANES:
        incomplete.append(f"{where}: {found['design'].get('lanes')} lane instances linked, not {LANES}")
    for kind, what in (("unannotated", "unannotated drivers with loads"), ("partial", "partially unannotated drivers")):
        if kind not in found["annotation"]:
            incomplete.append(f"{where}: no count of {what}")
        elif found["annotation"][kind]:
            incomplete.append(f"{where}: {found['annotation'][kind]} {what} (see annotation.txt)")

    # unconstrained designs report an infinite slack
    for check in ("setup", "hold"):
        slack = found["slack"].get(check)
        if slack is None or abs(slack) > 1e6:
            incomplete.append(f"{where}: no constrained {check} path")
        elif slack < 0:
            misses.append(f"{where}: {check} slack {slack:.2f} ps")

    arrivals = found["arrival"]
    for group, figures in arrivals.items():
        if figures["unreached"]:
            incomplete.append(f"{where}: {figures['unreached']} clock pins of {group} have no clock arrival")
    wanted = ["top_registers"] + [f"u_lane{i}_registers" for i in range(LANES)]
    for group in wanted:
        if group not in arrivals or not arrivals[group]["reached"]:
            incomplete.append(f"{where}: no clock arrival at {group}")
    if not incomplete:
        top_mean = arrivals["top_registers"]["mean"]
        for group in wanted[1:]:
            offset = arrivals[group]["mean"] - top_mean
            if abs(offset) > ARRIVAL_OFFSET_MAX_PS:
                misses.append(f"{where}: {group} mean arrival is {offset:+.2f} ps from the top registers' mean, "
                              f"more than {ARRIVAL_OFFSET_MAX_PS:.0f} ps")
    return incomplete, misses


def table(sessions):
    lines = [f"{'corner':8} {'mode':6} {'setup_ps':>9} {'hold_ps':>9}"]
    for (corner, mode), found in sessions:
        lines.append(f"{corner:8} {mode:6} {found['slack'].get('setup', float('nan')):9.2f} "
                     f"{found['slack'].get('hold', float('nan')):9.2f}")
    lines.append("")
    lines.append(f"{'corner':8} {'mode':6} {'clock pins':18} {'count':>6} {'min_ps':>8} {'max_ps':>8} "
                 f"{'mean_ps':>8} {'offset_ps':>9}")
    shown = {}
    for (corner, mode), found in sessions:
        arrivals = found["arrival"]
        same = [other for other, seen in shown.get(corner, []) if seen == arrivals]
        if same:
            lines.append(f"{corner:8} {mode:6} as in mode {same[0]}")
            continue
        shown.setdefault(corner, []).append((mode, arrivals))
        top = arrivals.get("top_registers", {}).get("mean")
        for group in sorted(arrivals, key=lambda g: (not g.startswith("top"), g.endswith("srams"), g)):
            figures = arrivals[group]
            if figures["mean"] is None:
                lines.append(f"{corner:8} {mode:6} {group:18} {figures['reached']:6d}")
                continue
            offset = ""
            if group.endswith("_registers") and group != "top_registers" and top is not None:
                offset = f"{figures['mean'] - top:+9.2f}"
            lines.append(f"{corner:8} {mode:6} {group:18} {figures['reached']:6d} {figures['min']:8.2f} "
                         f"{figures['max']:8.2f} {figures['mean']:8.2f} {offset:>9}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--lane-netlist", type=Path, required=True)
    parser.add_argument("--top-parasitics", type=Path, required=True, help="folder of SS.spef, TT.spef and FF.spef")
    parser.add_argument("--lane-parasitics", type=Path, required=True, help="folder of SS.spef, TT.spef and FF.spef")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE",
                        help="the top's sign-off SDC of a mode")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"],
                        choices=["slow", "typical", "fast"])
    parser.add_argument("--lib-dir", type=Path, default=Path("/opt/orfs/flow/platforms/asap7/lib/NLDM"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # inputs
    modes = {}
    for entry in args.sdc:
        mode, _, sdc = entry.partition("=")
        if not mode or not sdc:
            print(f"ERROR flat-timing: --sdc wants MODE=FILE, not '{entry}'")
            return 2
        modes[mode] = Path(sdc).resolve()
    inputs = [args.top_netlist, args.lane_netlist, *modes.values()]
    for corner in args.corners:
        inputs += [args.top_parasitics / f"{SPEF_NAMES[corner]}.spef",
                   args.lane_parasitics / f"{SPEF_NAMES[corner]}.spef"]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        for path in missing:
            print(f"ERROR flat-timing: {path} is missing")
        return 2
    args.out = args.out.resolve()
    for name in ("top_netlist", "lane_netlist", "top_parasitics", "lane_parasitics", "lib_dir"):
        setattr(args, name, getattr(args, name).resolve())

    # one sta session for each corner and mode
    runs = [(corner, mode) for corner in args.corners for mode in modes]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        errors = list(pool.map(lambda run: run_session(args, run[0], run[1], modes[run[1]]), runs))

    incomplete = [error for error in errors if error]
    misses = []
    sessions = []
    for corner, mode in runs:
        try:
            found = parse(args.out / f"{corner}_{mode}" / "results.txt")
        except Unreadable as error:
            incomplete.append(f"{corner} {mode}: {error}")
            continue
        sessions.append(((corner, mode), found))
        session_incomplete, session_misses = judge(corner, mode, found)
        incomplete += session_incomplete
        misses += session_misses

    report = table(sessions)
    for line in incomplete:
        report += f"\nERROR {line}"
    for line in misses:
        report += f"\nFAIL {line}"
    if incomplete:
        report += "\nflat timing cannot be judged"
    elif misses:
        report += f"\n{len(misses)} failed"
    else:
        report += "\nflat timing and clock arrival targets met"
    print(report)
    (args.out / "flat_timing.txt").write_text(report + "\n")
    return 2 if incomplete else 1 if misses else 0


if __name__ == "__main__":
    # an unexpected fault must not read as a miss, which is exit 1
    try:
        sys.exit(main())
    except Exception as error:
        print(f"ERROR flat-timing cannot run: {type(error).__name__}: {error}")
        sys.exit(2)
