#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def fail(message):
    print(f"scan_shift: cannot run: {message}")
    sys.exit(2)


def block_end(text, start):
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    fail("unbalanced Liberty group")


def groups(body, kind):
    # top-level groups of one kind inside a Liberty group body
    found = []
    position = body.index("{") + 1
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}")
    while True:
        match = pattern.search(body, position)
        if not match or match.group() == "}":
            return found
        end = block_end(body, match.end() - 1)
        if match.group(1) == kind:
            found.append((match.group(2).strip().strip('"'), body[match.end():end - 1]))
        position = end


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(text):
    if not re.fullmatch(r"[\w\s()!*&+|^]+", text):
        fail(f"Liberty function {text!r} is not understood")
    tokens = re.findall(r"\w+|[()!*&+|^]", text)
    verilog = []
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"\w", token)
        if verilog and operand_start and (verilog[-1] == ")" or re.match(r"\w", verilog[-1])):
            verilog.append("&")
        verilog.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
    return " ".join(verilog).replace("~ ", "~")


def cell_model(name, body):
    pins = {pin: text for pin, text in groups(body, "pin")}
    inputs = [pin for pin, text in pins.items() if attribute(text, "direction") == "input"]
    outputs = [pin for pin, text in pins.items() if attribute(text, "direction") == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs] + [f"  output {pin};" for pin in outputs]
    for state, text in groups(body, "ff"):
        true, inverted = [part.strip() for part in state.split(",")]
        clock = attribute(text, "clocked_on")
        if attribute(text, "clear") or attribute(text, "preset"):
            fail(f"{name}: flip-flop with clear or preset")
        edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
        lines += [f"  reg {true};", f"  wire {inverted} = ~{true};",
                  f"  always @({edge}) {true} <= {expression(attribute(text, 'next_state'))};"]
    for state, text in groups(body, "latch"):
        true, inverted = [part.strip() for part in state.split(",")]
        lines += [f"  reg {true};", f"  wire {inverted} = ~{true};",
                  f"  always @* if ({expression(attribute(text, 'enable'))}) {true} = {expression(attribute(text, 'data_in'))};"]
    gating = attribute(body, "clock_gating_integrated_cell")
    if gating:
        if not gating.startswith("latch_posedge"):
            fail(f"{name}: clock gate {gating} is not modelled")
        clock = next(pin for pin, text in pins.items() if attribute(text, "clock_gate_clock_pin") == "true")
        enables = [pin for pin, text in pins.items()
                   if attribute(text, "clock_gate_enable_pin") == "true" or attribute(text, "clock_gate_test_pin") == "true"]
        internal = next(pin for pin, text in pins.items() if attribute(text, "direction") == "internal")
        lines += [f"  reg {internal};", f"  always @* if (!{clock}) {internal} = {' | '.join(enables)};"]
    for pin in outputs:
        function = attribute(pins[pin], "function") or attribute(pins[pin], "state_function")
        if function is None:
            fail(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    return "\n".join(lines + ["endmodule", ""])


def verilog_name(instance):
    name = instance.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def read_chains(path):
    chains = {}
    with open(path) as lines:
        if next(lines, "").split() != ["chain", "position", "instance"]:
            fail(f"{path} has no header line")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            chain = chains.setdefault(int(fields[0]), [])
            if int(fields[1]) != len(chain):
                fail(f"{path}:{number}: position {fields[1]} out of sequence")
            chain.append(verilog_name(fields[2]).rstrip())
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered from 0")
    return [chains[i] for i in range(len(chains))]


def read_modules(path):
    modules = {}
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
        body = match.group(2)
        width = re.search(r"^\s*input\s+(?:\[(\d+):0\]\s+)?scan_in\s*;", body, re.M)
        modules[match.group(1)] = {
            "instances": {instance.rstrip(): cell for cell, instance in INSTANCE.findall(body) if cell != "module"},
            "scan_width": (int(width.group(1) or 0) + 1) if width else None}
    return modules


def remaining():
    left = args.timeout - (time.time() - started)
    if left <= 0:
        fail(f"the check ran past {args.timeout} s")
    return left


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", required=True, help="Verilog written from the stitched database")
parser.add_argument("--chains", required=True, help="chain, position, instance, as the flow writes it")
parser.add_argument("--models", action="append", default=[], help="Verilog models of macros and netlists of blocks")
parser.add_argument("--block", action="append", default=[], metavar="INSTANCE:CHAINS",
                    help="a block instance and its chain file, its chains numbered after the level's own, in order")
parser.add_argument("--out", required=True)
parser.add_argument("--snapshots", type=int, default=32)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()
started = time.time()

for tool in ("iverilog", "vvp"):
    if not shutil.which(tool):
        fail(f"{tool} not found")
blocks = []
for entry in args.block:
    instance, separator, path = entry.partition(":")
    if not separator or not instance or not path:
        fail(f"--block {entry!r} is not INSTANCE:CHAINS")
    blocks.append((verilog_name(instance).rstrip(), path))
for path in [args.netlist, args.chains] + args.models + [path for instance, path in blocks]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# netlists and models
level = read_modules(args.netlist)
if list(level) != [args.level]:
    fail(f"{args.netlist} holds modules {list(level)}, not {args.level} alone")
modules = dict(level)
for path in args.models:
    for name, module in read_modules(path).items():
        if name in modules:
            fail(f"module {name} of {path} is defined twice")
        modules[name] = module
instances = level[args.level]["instances"]

# chains: the level's own first, then each block's through the level's ports
units = [("", args.level, args.chains)]
for instance, path in blocks:
    if instance not in instances:
        fail(f"block instance {instance} is not in {args.netlist}")
    if not modules.get(instances[instance], {}).get("instances"):
        fail(f"no netlist of {instances[instance]} for block instance {instance} among the models")
    units.append((instance, instances[instance], path))
chains = []
for instance, module, path in units:
    unit_chains = read_chains(path)
    width = modules[module]["scan_width"]
    if instance and (width or 0) != len(unit_chains):
        fail(f"{module} has {width or 0} scan_in bits, but {path} describes {len(unit_chains)} chains")
    chains += [(instance, i, chain) for i, chain in enumerate(unit_chains)]
if (level[args.level]["scan_width"] or 0) != len(chains):
    fail(f"{args.level} has {level[args.level]['scan_width'] or 0} scan_in bits, but the chain files describe {len(chains)} chains")

# models from the kit's Liberty, for every cell that no model defines
cells = {cell for module in modules.values() for cell in module["instances"].values()}
wanted = {cell for cell in cells if cell not in modules and not PHYSICAL.match(cell)}
libraries = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                          "platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_TT_*.lib*")))
if not libraries:
    fail("no Liberty files of the kit found")
generated = [f"module {cell} ();\nendmodule\n" for cell in sorted(cells) if PHYSICAL.match(cell)]
sequential = set()
for path in libraries:
    text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        if match.group(1) in wanted:
            body = text[match.end() - 1:block_end(text, match.end() - 1)]
            generated.append(cell_model(match.group(1), body))
            if groups(body, "ff"):
                sequential.add(match.group(1))
            wanted.discard(match.group(1))
if wanted:
    fail(f"no model for {sorted(wanted)}")
os.makedirs(args.out, exist_ok=True)
open(os.path.join(args.out, "cells.v"), "w").write("\n".join(generated))

# every flip-flop of each netlist on exactly one of its chains
faults = []
flop_count = 0
for instance, module, path in units:
    members = modules[module]["instances"]
    flops = {name for name, cell in members.items() if cell in sequential}
    flop_count += len(flops)
    listed = [name for owner, i, chain in chains if owner == instance for name in chain]
    missing = [name for name in listed if name not in members]
    if missing:
        fail(f"{len(missing)} entries of {path} are not in {module}, such as {missing[0]}")
    unlisted = flops - set(listed)
    if unlisted:
        faults.append(f"{len(unlisted)} flip-flops of {module} are on no chain, such as {sorted(unlisted)[0]}")
    if len(listed) != len(set(listed)):
        faults.append(f"{len(listed) - len(set(listed))} entries of {path} are listed twice")

# bench: a random stream into every chain, the output stream checked once the chain is full,
# and every flop's state compared with its listed position at a few snapshots
lengths = [len(chain) for instance, i, chain in chains]
longest = max(lengths)
total = longest + 8 * args.snapshots + 64
stream = random.Random(1)
bench = ["`timescale 1ns/1ps", "module scan_shift_tb;",
         f"  localparam int CHAINS = {len(chains)};",
         f"  localparam int TOTAL = {total};",
         "  reg clk = 1'b0;",
         "  reg [CHAINS-1:0] scan_in = '0;",
         "  wire [CHAINS-1:0] scan_out;",
         "  reg [TOTAL-1:0] pattern [0:CHAINS-1];",
         "  integer lengths [0:CHAINS-1];",
         "  reg [CHAINS-1:0] parity;",
         "  integer edge_count = -1;",
         "  integer errors = 0;",
         "  integer chain_errors [0:CHAINS-1];",
         "  integer compared = 0;",
         f"  {args.level} dut (.clk(clk), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));",
         "  always #5 clk = ~clk;",
         "  task flop(input integer chain, input integer position, input value);",
         "    compared = compared + 1;",
         "    if (value !== (pattern[chain][edge_count - position] ^ !position[0])) begin",
         "      errors = errors + 1;",
         "      chain_errors[chain] = chain_errors[chain] + 1;",
         "      if (errors <= 10) $display(\"SCAN FAIL chain %0d position %0d: QN=%b at edge %0d\", chain, position, value, edge_count);",
         "    end",
         "  endtask",
         "  task snapshot;"]
for number, (instance, i, chain) in enumerate(chains):
    prefix = f"{verilog_name(instance)}." if instance else ""
    for position, name in enumerate(chain):
        bench.append(f"    flop({number}, {position}, dut.{prefix}{verilog_name(name)}.QN);")
bench += ["  endtask", "  initial begin"]
for number in range(len(chains)):
    bench.append(f"    pattern[{number}] = {total}'b{''.join(str(stream.randint(0, 1)) for _ in range(total))};")
    bench.append(f"    lengths[{number}] = {lengths[number]};")
    bench.append(f"    parity[{number}] = 1'b{lengths[number] % 2};")
    bench.append(f"    scan_in[{number}] = pattern[{number}][0];")
    bench.append(f"    chain_errors[{number}] = 0;")
bench += ["  end",
          "  always @(posedge clk) edge_count <= edge_count + 1;",
          "  always @(negedge clk) begin",
          "    for (int i = 0; i < CHAINS; i++) begin",
          "      if (edge_count >= lengths[i] - 1 && scan_out[i] !== (pattern[i][edge_count - lengths[i] + 1] ^ parity[i])) begin",
          "        errors = errors + 1;",
          "        chain_errors[i] = chain_errors[i] + 1;",
          "        if (errors <= 10) $display(\"SCAN FAIL chain %0d: scan_out=%b at edge %0d\", i, scan_out[i], edge_count);",
          "      end",
          "    end",
          f"    if (edge_count >= {longest - 1} && (edge_count - {longest - 1}) % 8 == 0 && edge_count < {longest - 1 + 8 * args.snapshots}) snapshot();",
          "    if (edge_count == TOTAL - 1) begin",
          "      for (int i = 0; i < CHAINS; i++) if (chain_errors[i]) $display(\"SCAN FAIL chain %0d: %0d errors\", i, chain_errors[i]);",
          "      $display(\"SCAN %s: %0d chains, %0d edges, %0d flop states compared, %0d errors\", errors ? \"FAIL\" : \"PASS\", CHAINS, TOTAL, compared, errors);",
          "      $finish;",
          "    end",
          "    for (int i = 0; i < CHAINS; i++) scan_in[i] <= pattern[i][edge_count + 1];",
          "  end",
          "endmodule", ""]
bench_path = os.path.join(args.out, "scan_shift_tb.sv")
open(bench_path, "w").write("\n".join(bench))

# simulation
image = os.path.join(args.out, "scan_shift.vvp")
try:
    build = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench_path,
                            os.path.join(args.out, "cells.v"), args.netlist] + args.models,
                           capture_output=True, text=True, timeout=remaining())
except subprocess.TimeoutExpired:
    fail(f"iverilog ran past {args.timeout} s")
log = build.stdout + build.stderr
open(os.path.join(args.out, "iverilog.log"), "w").write(log)
if build.returncode != 0:
    print(log[-3000:])
    fail("iverilog failed")

# A port connected at the wrong width is only a warning to iverilog. It would leave chains
# undriven or unseen, so it stops the check.
widths = [line for line in log.splitlines() if re.search(r"warning: Port .* expects", line)]
if widths:
    fail(f"{len(widths)} ports connected at the wrong width, such as: {widths[0]}")
try:
    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=remaining())
except subprocess.TimeoutExpired:
    fail(f"simulation ran past {args.timeout} s")
output = run.stdout + run.stderr
open(os.path.join(args.out, "vvp.log"), "w").write(output)
lines = [line for line in output.splitlines() if line.startswith("SCAN")]
if run.returncode != 0 or not lines or not re.match(r"SCAN (PASS|FAIL):", lines[-1]):
    print(output[-3000:])
    fail(f"simulation ended without a verdict, see {args.out}/vvp.log")

# report
print(f"scan_shift: {args.level}, {len(instances)} cells, {flop_count} flip-flops, {len(chains)} chains of {min(lengths)} to {longest}")
for number, (instance, i, chain) in enumerate(chains):
    where = "{} chain {}, ".format(instance.lstrip("\\"), i) if instance else ""
    print(f"  chain {number}: {where}{len(chain)} flops, scan_out {'inverted' if len(chain) % 2 else 'true'}")
print("\n".join(lines))
for fault in faults:
    print(f"scan_shift: {fault}")
failed = not lines[-1].startswith("SCAN PASS") or bool(faults)
print(f"scan_shift: {'FAIL' if failed else 'PASS'} in {time.time() - started:.0f} s")
sys.exit(1 if failed else 0)
