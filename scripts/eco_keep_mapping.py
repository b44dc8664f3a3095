#!/usr/bin/env python3
"""Give a revision's hierarchical netlist the base's mapping of every module whose RTL it leaves alone.

Synthesis of the same RTL in another design can number and order a module's cells otherwise, and the
netlist patch of a functional ECO then finds that module changed. A module of the revision's netlist
takes the base's text when it stands in both netlists with the same header, and the source file of the
module, of every module above it and of every module below it is the same in both RTL trees. A module
whose source or whose hierarchy's source differs keeps the revision's mapping. If a changed source file
defines a package or is included by another, no module keeps the base's mapping.

The netlist is written to --out (which may be the revision's own file), and each module is listed on
standard output with what it takes.
"""

import argparse
import filecmp
import os
import re
import sys

MODULE = re.compile(r"^module\s+(\S+)\s*\((.*?)\);.*?^endmodule\n?", re.S | re.M)
SOURCE = re.compile(r'\(\*\s*src\s*=\s*"([^":]+)[:"]')
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class KeepError(Exception):
    pass


def read_modules(text):
    """Name, span, header and source file of each module of a netlist, in order."""
    modules = {}
    previous_end = 0
    for match in MODULE.finditer(text):
        name = match.group(1).lstrip("\\")
        attributes = text[previous_end:match.start()]
        sources = SOURCE.findall(attributes)
        header = re.sub(r"\s+", "", match.group(2))
        modules[name] = {"span": match.span(), "header": header, "source": sources[-1] if sources else None,
                         "text": match.group(0)}
        previous_end = match.end()
    return modules


def children(modules, name):
    found = set()
    body = modules[name]["text"].split(";", 1)[1] if ";" in modules[name]["text"] else ""
    for master, _ in INSTANCE.findall(body):
        master = master.lstrip("\\")
        if master in modules and master != name:
            found.add(master)
    return found


def tree_files(modules, top):
    """Source files above and below each module reachable from the top."""
    if top not in modules:
        raise KeepError(f"top module {top} is not in the revision's netlist")
    below = {}

    def descend(name, stack):
        if name in below:
            return below[name]
        if name in stack:
            raise KeepError(f"{name} instantiates itself")
        files = set()
        for child in children(modules, name):
            files.add(modules[child]["source"])
            files |= descend(child, stack | {name})
        below[name] = files
        return files

    descend(top, frozenset())
    above = {top: set()}
    pending = [top]
    while pending:
        name = pending.pop()
        for child in children(modules, name):
            files = above[name] | {modules[name]["source"]}
            if child in above:
                above[child] |= files
            else:
                above[child] = set(files)
                pending.append(child)
    return above, below


def rtl_files(root):
    found = set()
    for folder, _, names in os.walk(root):
        for file_name in names:
            found.add(os.path.relpath(os.path.join(folder, file_name), root))
    return found


def changed_files(base_rtl, revision_rtl):
    base = rtl_files(base_rtl)
    revision = rtl_files(revision_rtl)
    changed = (base ^ revision) | {
        name for name in base & revision
        if not filecmp.cmp(os.path.join(base_rtl, name), os.path.join(revision_rtl, name), shallow=False)}
    return changed


def shared_sources(root, changed):
    """Changed files that other sources read without instantiating them: packages and includes."""
    found = []
    names = rtl_files(root)
    includes = set()
    for name in names:
        with open(os.path.join(root, name), errors="replace") as handle:
            includes.update(os.path.basename(item) for item in re.findall(r'`include\s+"([^"]+)"', handle.read()))
    for name in sorted(changed):
        path = os.path.join(root, name)
        if not os.path.exists(path):
            continue
        with open(path, errors="replace") as handle:
            text = handle.read()
        if re.search(r"^\s*package\s+\w+", text, re.M) or os.path.basename(name) in includes:
            found.append(name)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="base synthesized netlist")
    parser.add_argument("--revision", required=True, help="revision synthesized netlist")
    parser.add_argument("--base-rtl", required=True, help="folder from which the base was synthesized")
    parser.add_argument("--revision-rtl", required=True, help="folder from which the revision was synthesized")
    parser.add_argument("--source-root", default="rtl", help="prefix of the netlists' source paths (default rtl)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.base) as handle:
        base_text = handle.read()
    with open(arguments.revision) as handle:
        revision_text = handle.read()
    base = read_modules(base_text)
    revision = read_modules(revision_text)
    if not base or not revision:
        print("eco_keep_mapping: no module read from a netlist")
        return 1
    prefix = arguments.source_root.rstrip("/") + "/"
    changed = {prefix + name for name in changed_files(arguments.base_rtl, arguments.revision_rtl)}
    shared = shared_sources(arguments.revision_rtl, {name[len(prefix):] for name in changed}) \
        + shared_sources(arguments.base_rtl, {name[len(prefix):] for name in changed})
    try:
        above, below = tree_files(revision, arguments.top)
    except KeepError as error:
        print(f"eco_keep_mapping: {error}")
        return 1
    for name in sorted(changed):
        print(f"eco_keep_mapping: source {name} differs")

    kept = []
    for name, module in revision.items():
        if name not in above:
            reason = "not below the top"
        elif name not in base:
            reason = "new"
        elif module["source"] is None or base[name]["source"] is None:
            reason = "no source attribute"
        elif shared:
            reason = f"shared source {sorted(set(shared))[0]} differs"
        elif base[name]["header"] != module["header"]:
            reason = "header differs"
        else:
            files = {module["source"]} | above[name] | below[name]
            differing = sorted(files & changed)
            reason = f"source {differing[0]} differs in its hierarchy" if differing else None
        if reason is None:
            kept.append(name)
            same = base[name]["text"] == module["text"]
            print(f"eco_keep_mapping: {name}: base mapping kept{'' if same else ' (the revision mapped it otherwise)'}")
        else:
            print(f"eco_keep_mapping: {name}: revision mapping, {reason}")

    pieces = []
    position = 0
    for name, module in revision.items():
        start, end = module["span"]
        pieces.append(revision_text[position:start])
        pieces.append(base[name]["text"] if name in kept else module["text"])
        position = end
    pieces.append(revision_text[position:])
    with open(arguments.out, "w") as handle:
        handle.write("".join(pieces))
    print(f"eco_keep_mapping: {len(kept)} of {len(revision)} modules keep the base's mapping")
    return 0


if __name__ == "__main__":
    sys.exit(main())
