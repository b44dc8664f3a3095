#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shutil
import subprocess
import sys

SLVT_LIMIT = 0.35
KINDS = [
    ("buffers and inverters", re.compile(r"(BUF|INV|HB)\w*_ASAP7_75t_")),
    ("ties", re.compile(r"TIE\w*_ASAP7_75t_")),
    ("taps and fill", re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")),
]
FLOP = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_")
STANDARD = re.compile(r"\w+_ASAP7_75t_(R|L|SL|SRAM)$")


def fail(message):
    print(f"check_cells: cannot run: {message}")
    sys.exit(2)


def netlist_masters(path, top):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    modules = {}
    current = None
    for statement in (part.strip() for part in text.split(";")):
        if not statement:
            continue
        header = re.match(r"module\s+(\\\S+|\w+)", statement)
        instance = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?\s*\((.*)\)", statement, re.S)
        if header:
            current = modules.setdefault(header.group(1).lstrip("\\"), [])
        elif statement == "endmodule":
            current = None
        elif current is not None and re.match(r"(input|output|inout|wire|assign)\b", statement):
            continue
        elif current is not None and instance:
            current.append(instance.group(1).lstrip("\\"))
        else:
            fail(f"{path}: unparsed statement {statement[:80]!r}")
    if top not in modules:
        fail(f"{path} has no module {top}")

    def flatten(name, depth=0):
        if depth > 50:
            fail(f"{path}: module {name} instantiates itself")
        counts = collections.Counter()
        for cell in modules[name]:
            counts.update(flatten(cell, depth + 1) if cell in modules else {cell: 1})
        return counts

    return flatten(top)


def database_masters(path):
    if not shutil.which("openroad"):
        fail("openroad not found")
    script = ("read_db {%s}\nforeach inst [[ord::get_db_block] getInsts] { puts \"MASTER [[$inst getMaster] getName]\" }\n"
              % os.path.abspath(path))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"], input=script,
                         capture_output=True, text=True, timeout=600)
    masters = re.findall(r"^MASTER (\S+)$", run.stdout, re.M)
    if run.returncode != 0 or not masters:
        fail(f"openroad could not read {path}: {(run.stdout + run.stderr)[-500:]}")
    return collections.Counter(masters)


def def_masters(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        fail(f"{path}: {len(masters)} components read, {section.group(1)} declared")
    return collections.Counter(masters)


def figures(masters):
    row = collections.Counter()
    for master, count in masters.items():
        if not STANDARD.match(master):
            row["macros"] += count
            continue
        row["standard cells"] += count
        kind = next((name for name, pattern in KINDS if pattern.match(master)), None)
        if kind:
            row[kind] += count
        else:
            row["logic cells"] += count
        if FLOP.match(master):
            row["flops"] += count
        if CLOCK_GATE.match(master):
            row["clock gates"] += count
        if kind != "taps and fill":
            row["counted"] += count
            if "_ASAP7_75t_SL" in master:
                row["SLVT cells"] += count
    return row


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", help="synthesized Verilog")
parser.add_argument("--odb", help="placed database")
parser.add_argument("--def", dest="def_file", help="placed DEF, in place of the database")
args = parser.parse_args()

views = []
if args.netlist:
    views.append(("synthesized", args.netlist, lambda path: netlist_masters(path, args.level)))
if args.odb:
    views.append(("placed", args.odb, database_masters))
if args.def_file:
    views.append(("placed (DEF)", args.def_file, def_masters))
if not views:
    fail("give --netlist, --odb or --def")

columns = ["standard cells", "logic cells", "buffers and inverters", "ties", "taps and fill", "flops",
           "clock gates", "macros", "SLVT cells"]
rows = []
for name, path, reader in views:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    row = figures(reader(path))
    if row["counted"] == 0:
        fail(f"{path} holds no standard cell")
    row["share"] = row["SLVT cells"] / row["counted"]
    rows.append((name, row))

# the share counts every standard cell but taps and fill
width = max(len(column) for column in columns) + 2
print(f"{args.level}".ljust(width) + "".join(name.rjust(14) for name, row in rows))
for column in columns:
    print(column.ljust(width) + "".join(f"{row[column]:>14,}" for name, row in rows))
print("SLVT share".ljust(width) + "".join(f"{row['share']:>13.1%} " for name, row in rows))

over = [name for name, row in rows if row["share"] > SLVT_LIMIT]
for name in over:
    print(f"check_cells: {args.level} {name}: SLVT share over the specification's {SLVT_LIMIT:.0%}")
print(f"check_cells: {'FAIL' if over else 'PASS'}")
sys.exit(1 if over else 0)
