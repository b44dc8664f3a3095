#!/usr/bin/env python3
"""Write the netlist patch of a functional ECO from the base's and the revision's hierarchical netlists."""

import argparse
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^INV\w*_ASAP7")
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;:.=]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.cells = {}
        self.assigns = []
        self.text = ""


def tokens(text):
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name = match.group(1).lstrip("\\")
        module = Module(name)
        body = ATTRIBUTE.sub("", match.group(3))
        module.text = re.sub(r"\s+", " ", body).strip()
        module.ports = [port.strip().lstrip("\\") for port in match.group(2).split(",")]
        parse_body(module, list(tokens(body)))
        modules[name] = module
    return modules


def parse_range(items, index):
    if items[index] != "[":
        return None, index
    msb = int(items[index + 1])
    lsb = int(items[index + 3]) if items[index + 2] == ":" else msb
    end = items.index("]", index)
    return (msb, lsb), end + 1


def parse_body(module, items):
    index = 0
    while index < len(items):
        word = items[index]
        if word in ("input", "output", "inout", "wire"):
            width, index = parse_range(items, index + 1)
            name = items[index]
            module.widths[name] = width
            if word != "wire":
                module.directions[name] = word
            index = items.index(";", index) + 1
        elif word == "assign":
            end = items.index(";", index)
            equal = items.index("=", index)
            module.assigns.append((items[index + 1:equal], items[equal + 1:end]))
            index = end + 1
        else:
            master, name = items[index], items[index + 1]
            if items[index + 2] != "(":
                raise NetlistError(f"{module.name}: cannot read near {' '.join(items[index:index + 6])}")
            index += 3
            pins = {}
            while items[index] != ")":
                if items[index] == ",":
                    index += 1
                    continue
                pin = items[index + 1]
                depth = 0
                start = index + 3
                index = start
                while depth or items[index] != ")":
                    depth += {"(": 1, ")": -1}.get(items[index], 0)
                    index += 1
                pins[pin] = items[start:index]
                index += 1
            module.cells[name] = (master, pins)
            index = items.index(";", index) + 1


def expression_bits(module, items):
    """Bits of a connection, most significant first."""
    bits = []
    index = 0
    while index < len(items):
        item = items[index]
        if item in ("{", "}", ","):
            index += 1
            continue
        constant = re.match(r"(\d+)'([bh])([0-9a-fA-F_]+)$", item)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
            bits.extend(f"1'b{(value >> bit) & 1}" for bit in reversed(range(width)))
            index += 1
            continue
        selection, after = parse_range(items, index + 1) if index + 1 < len(items) else (None, index + 1)
        if selection:
            msb, lsb = selection
            step = -1 if msb >= lsb else 1
            bits.extend(f"{item}[{bit}]" for bit in range(msb, lsb + step, step))
            index = after
            continue
        width = module.widths.get(item)
        if width:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            bits.extend(f"{item}[{bit}]" for bit in range(msb, lsb + step, step))
        else:
            bits.append(item)
        index += 1
    return bits


def port_bits(module, port):
    width = module.widths.get(port)
    if not width:
        return [port]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_directions(lefs):
    directions = defaultdict(dict)
    for path in lefs:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
    return directions


def base_name(module_name):
    return module_name.split("$", 1)[0]


def is_register(master, directions):
    return "CLK" in directions.get(master, {})


def instance_tree(modules, top):
    """Hierarchical path and module of every instance of a module of the netlist."""
    found = []
    pending = [("", top)]
    while pending:
        path, name = pending.pop()
        for cell, (master, _) in modules[name].cells.items():
            master = master.lstrip("\\")
            if master in modules:
                child = f"{path}/{cell}" if path else cell
                found.append((child, master, name, cell))
                pending.append((child, master))
    return found


def flatten(modules, name, directions, prefix=""):
    """Cells of a module and its children as (name, master, {pin: bit}); bits of children's nets
    are named by path, and port bits are 'port:BIT'."""
    module = modules[name]
    if module.assigns:
        raise NetlistError(f"{name}: assign statements are not supported")
    ports = {bit for port in module.ports for bit in port_bits(module, port)}

    def bit_name(bit, mapping):
        if bit in mapping:
            return mapping[bit]
        if bit.startswith("1'b"):
            raise NetlistError(f"{name}: constant connection {bit} is not supported")
        return f"port:{bit}" if bit in ports and not prefix else f"{prefix}{bit}"

    return _flatten(modules, name, directions, prefix, {}, bit_name)


def _flatten(modules, name, directions, prefix, mapping, bit_name):
    module = modules[name]
    cells = []
    for cell, (master, pins) in sorted(module.cells.items()):
        master = master.lstrip("\\")
        if master in modules:
            child = modules[master]
            child_mapping = {}
            for port, items in pins.items():
                outer = expression_bits(module, items)
                inner = port_bits(child, port)
                if len(outer) != len(inner):
                    raise NetlistError(f"{name}/{cell}: port {port} has {len(inner)} bits and {len(outer)} connected")
                for inner_bit, outer_bit in zip(inner, outer):
                    child_mapping[inner_bit] = bit_name(outer_bit, mapping)
            if child.assigns:
                raise NetlistError(f"{master}: assign statements are not supported")
            child_prefix = f"{prefix}{cell}/"

            def child_bit_name(bit, own, child_prefix=child_prefix):
                if bit in own:
                    return own[bit]
                return f"{child_prefix}{bit}"

            cells.extend(_flatten(modules, master, directions, child_prefix, child_mapping, child_bit_name))
            continue
        if master not in directions:
            raise NetlistError(f"{name}/{cell}: no LEF macro {master}")
        connections = {}
        for pin, items in pins.items():
            bits = expression_bits(module, items)
            if not bits:
                continue
            if len(bits) != 1:
                raise NetlistError(f"{name}/{cell}: pin {pin} takes {len(bits)} bits")
            connections[pin] = bit_name(bits[0], mapping)
        cells.append((f"{prefix}{cell}", master, connections))
    return cells


def trace_register(parent, bit, directions):
    """Register pin that drives a net of the parent through buffers and inverters, and the number
    of inversions on the way."""
    inversions = 0
    last_inverter = None
    for _ in range(64):
        driver = None
        for cell, (master, pins) in parent.cells.items():
            for pin, items in pins.items():
                if directions.get(master, {}).get(pin) == "output" and expression_bits(parent, items) == [bit]:
                    driver = (cell, master, pin, pins)
        if driver is None:
            raise NetlistError(f"{parent.name}: {bit} has no driving cell")
        cell, master, pin, pins = driver
        if is_register(master, directions):
            return cell, pin, inversions, last_inverter
        if BUFFER.match(master) or INVERTER.match(master):
            if INVERTER.match(master):
                inversions += 1
                last_inverter = last_inverter or master
            bit = expression_bits(parent, pins["A"])[0]
            continue
        raise NetlistError(f"{parent.name}: {bit} comes from {master} {cell}, not a register")
    raise NetlistError(f"{parent.name}: {bit} does not reach a register")


def registers(module, directions):
    return {cell: master for cell, (master, _) in module.cells.items() if is_register(master, directions)}


def interface(module):
    return [(port, module.directions.get(port), module.widths.get(port)) for port in module.ports]


def compare(base, revision, changed, directions):
    """The revision may differ from the base only in the changed modules, in modules new below them,
    and in the combinational cells of the modules that instantiate them, whose ports and registers
    stay the same."""
    faults = []
    parents = set()
    differing = set()
    new = set()
    for name, module in revision.items():
        for cell, (master, _) in module.cells.items():
            master = master.lstrip("\\")
            if base_name(master) in changed:
                parents.add(name)
    below = set()
    for name in revision:
        if base_name(name) in changed:
            pending = [name]
            while pending:
                for master, _ in revision[pending.pop()].cells.values():
                    master = master.lstrip("\\")
                    if master in revision and master not in below:
                        below.add(master)
                        pending.append(master)
    for name in sorted(set(base) | set(revision)):
        if base_name(name) in changed:
            continue
        if name not in base:
            if name in below:
                new.add(name)
            else:
                faults.append(f"{name} is new and not below a changed module")
            continue
        if name not in revision:
            faults.append(f"{name} is missing from the revision")
            continue
        if base[name].text == revision[name].text:
            continue
        if name not in parents:
            faults.append(f"{name} differs")
            continue
        differing.add(name)
        if interface(base[name]) != interface(revision[name]):
            faults.append(f"{name}: ports differ")
        if registers(base[name], directions) != registers(revision[name], directions):
            faults.append(f"{name}: registers differ")
    return differing, new, faults


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base synthesized netlist")
    parser.add_argument("--revision", required=True, help="revision synthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--module", action="append", required=True, help="changed module, by its RTL name")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells, for pin directions")
    parser.add_argument("--out", required=True, help="patch, a Tcl file that sets eco_patch")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    base = read_netlist(arguments.base)
    revision = read_netlist(arguments.revision)
    changed = set(arguments.module)
    try:
        parents, new, faults = compare(base, revision, changed, directions)
        if faults:
            for fault in faults:
                print(f"eco_patch: {fault}")
            print("eco_patch: the revision differs from the base outside the changed modules")
            return 1
        for name in sorted(parents):
            print(f"eco_patch: {name} differs in its combinational cells, with the same ports and registers")
        for name in sorted(new):
            print(f"eco_patch: {name} is new")

        base_instances = {path: (master, parent, cell) for path, master, parent, cell in instance_tree(base, arguments.top)
                          if base_name(master) in changed}
        revision_instances = {path: (master, parent, cell) for path, master, parent, cell in instance_tree(revision, arguments.top)
                              if base_name(master) in changed}
        if set(base_instances) != set(revision_instances) or not base_instances:
            print("eco_patch: the changed modules are not instantiated at the same places in both netlists")
            return 1

        lines = ["set eco_patch [dict create]"]
        for path in sorted(revision_instances):
            master, parent, cell = revision_instances[path]
            module = revision[master]
            base_master = base_instances[path][0]
            old = base[base_master]
            old_cells = sorted(old.cells)
            references = defaultdict(list)
            for name, (cell_master, pins) in old.cells.items():
                if cell_master.lstrip("\\") in base:
                    raise NetlistError(f"{base_master}: a base module with children is not supported")
                for pin, items in pins.items():
                    bits = expression_bits(old, items)
                    for bit in bits:
                        references[bit].append((name, pin, directions[cell_master][pin]))
            inputs = []
            outputs = []
            for port in module.ports:
                for bit in port_bits(module, port):
                    direction = module.directions[port]
                    if port in old.directions:
                        pins = [(name, pin) for name, pin, pin_direction in references.get(bit, [])
                                if pin_direction == ("output" if direction == "output" else "input")]
                        if not pins:
                            raise NetlistError(f"{base_master}: no base cell carries {bit}")
                        entry = f"{tcl_word(bit)} base {tcl_word(' '.join(tcl_word(f'{name} {pin}') for name, pin in pins))}"
                    elif direction == "input":
                        parent_module = revision[parent]
                        items = revision[parent].cells[cell][1][port]
                        outer = expression_bits(parent_module, items)
                        outer_bit = outer[port_bits(module, port).index(bit)]
                        register, pin, inversions, inverter = trace_register(parent_module, outer_bit, directions)
                        if registers(base[base_instances[path][1]], directions).get(register) is None:
                            raise NetlistError(f"{parent}: register {register} is not in the base")
                        data = f"{tcl_word(register)} {pin} {inversions} {inverter or tcl_word('')}"
                        entry = f"{tcl_word(bit)} register {tcl_word(data)}"
                    else:
                        raise NetlistError(f"{master}: new output {bit} is not supported")
                    (outputs if direction == "output" else inputs).append(entry)
            cells = flatten(revision, master, directions)
            cell_lines = []
            for name, cell_master, connections in cells:
                pins = " ".join(f"{pin} {tcl_word(bit)}" for pin, bit in sorted(connections.items()))
                cell_lines.append(f"  {tcl_word(name)} {cell_master} {tcl_word(pins)}")
            lines.append(f"dict set eco_patch {tcl_word(path)} base_cells {tcl_word(' '.join(old_cells))}")
            lines.append(f"dict set eco_patch {tcl_word(path)} inputs {{\n  " + "\n  ".join(inputs) + "\n}")
            lines.append(f"dict set eco_patch {tcl_word(path)} outputs {{\n  " + "\n  ".join(outputs) + "\n}")
            lines.append(f"dict set eco_patch {tcl_word(path)} cells {{\n" + "\n".join(cell_lines) + "\n}")
            print(f"eco_patch: {path}: {len(old_cells)} base cells, {len(cells)} revision cells")
    except NetlistError as error:
        print(f"eco_patch: {error}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(f"# generated by scripts/eco_patch.py from {arguments.base} and {arguments.revision}\n")
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
