#!/usr/bin/env python3
import argparse
import glob
import json
import os
import shutil
import subprocess
import sys


def fail(message):
    print(f"xcheck: cannot run: {message}")
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/chert_rf.json")
parser.add_argument("--replace", action="append", default=[], help="file used in place of the RTL file of its name")
parser.add_argument("--seeds", default="1,2,3")
parser.add_argument("--cycles", type=int, default=1000)
parser.add_argument("--out", default="build/checks/xcheck")
parser.add_argument("--timeout", type=int, default=1000)
args = parser.parse_args()

for tool in ("iverilog", "vvp"):
    if not shutil.which(tool):
        fail(f"{tool} not found")

# sources in the design's order, then the macro models, the clock gate cell and the bench
try:
    design = json.load(open(args.design))
except (OSError, ValueError) as error:
    fail(f"{args.design}: {error}")
sources = []
for pattern in design["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        fail(f"{pattern} matches no file")
    sources += matches
sources += sorted(glob.glob("tb/models/*.sv"))
sources += ["tests/xcheck/ICGx1_ASAP7_75t_R.sv", "tests/xcheck/chert_rf_xcheck_tb.sv"]

replacements = {os.path.basename(path): path for path in args.replace}
for name in replacements:
    if name not in [os.path.basename(path) for path in sources]:
        fail(f"{name} is not a source of {args.design}")
sources = [replacements.get(os.path.basename(path), path) for path in sources]
for path in sources:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
for name, path in replacements.items():
    print(f"xcheck: {path} replaces {name}")

os.makedirs(args.out, exist_ok=True)
image = os.path.join(args.out, "chert_rf_xcheck.vvp")
build = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "chert_rf_xcheck_tb"] + sources,
                       capture_output=True, text=True)
open(os.path.join(args.out, "iverilog.log"), "w").write(build.stdout + build.stderr)
if build.returncode != 0:
    print(build.stdout + build.stderr)
    fail("iverilog failed")

failed = False
for seed in args.seeds.split(","):
    try:
        run = subprocess.run(["vvp", "-n", image, f"+seed={seed}", f"+cycles={args.cycles}"],
                             capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"seed {seed} ran past {args.timeout} s")
    output = run.stdout + run.stderr
    open(os.path.join(args.out, f"seed_{seed}.log"), "w").write(output)
    lines = [line for line in output.splitlines() if line.startswith("XCHECK")]
    print("\n".join(lines))
    if run.returncode != 0 or not lines or not lines[-1].startswith(("XCHECK PASS", "XCHECK FAIL")):
        fail(f"seed {seed} ended without a verdict, see {args.out}/seed_{seed}.log")
    failed = failed or not lines[-1].startswith("XCHECK PASS")

print("xcheck: FAIL" if failed else "xcheck: PASS")
sys.exit(1 if failed else 0)
