#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_splice.py : wiring of routed nets into a held layout
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def sections(path):
    """Lines of the file, with the entries of COMPONENTS and NETS by name."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    entries = {"COMPONENTS": {}, "NETS": {}}
    bounds = {}
    section = None
    current = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in entries and len(words) == 3 and words[2] == ";":
            section = words[0]
            bounds[section] = [index, None]
            continue
        if section and words[0] == "END" and len(words) == 2 and words[1] == section:
            bounds[section][1] = index
            section = None
            continue
        if section is None:
            continue
        if current is None:
            if words[0] != "-":
                sys.exit(f"def_splice: {path}:{index + 1}: no entry starts here")
            current = [words[1], index]
        if line.rstrip().endswith(";"):
            entries[section][current[0]] = lines[current[1]:index + 1]
            current = None
    for section in entries:
        if section not in bounds or bounds[section][1] is None:
            sys.exit(f"def_splice: {path}: no complete {section} section")
    return lines, entries, bounds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--held", required=True, help="layout whose routed nets are kept")
    parser.add_argument("--routed", required=True, help="layout whose regular nets are taken")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    held_lines, held, held_bounds = sections(args.held)
    _, routed, _ = sections(args.routed)

    # Cells that the router added, such as antenna diodes
    components = dict(held["COMPONENTS"])
    added_cells = [name for name in routed["COMPONENTS"] if name not in components]
    for name in added_cells:
        components[name] = routed["COMPONENTS"][name]

    # Every regular net of the routed layout replaces its entry; the held
    # nets are special there, where NETS lists them without wiring
    with open(args.routed) as handle:
        special = handle.read().split("\nSPECIALNETS ", 1)[1].split("\nEND SPECIALNETS")[0]
    held_names = set(re.findall(r"^\s*- (\S+)", special, re.M))
    nets = dict(held["NETS"])
    replaced = 0
    kept = 0
    for name, entry in routed["NETS"].items():
        if name in held_names:
            if name not in nets:
                sys.exit(f"def_splice: held net {name} is not in {args.held}")
            kept += 1
            continue
        if name in nets and nets[name] != entry:
            replaced += 1
        nets[name] = entry
    for name in held["NETS"]:
        if name not in routed["NETS"]:
            sys.exit(f"def_splice: net {name} of {args.held} is not in {args.routed}")

    output = []
    cursor = 0
    for section, entries in (("COMPONENTS", components), ("NETS", nets)):
        start, end = held_bounds[section]
        output.extend(held_lines[cursor:start])
        output.append(f"{section} {len(entries)} ;")
        for entry in entries.values():
            output.extend(entry)
        output.append(f"END {section}")
        cursor = end + 1
    output.extend(held_lines[cursor:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))

    print(f"def splice: {replaced} nets with new wiring, {len(nets) - len(held['NETS'])} nets added, "
          f"{kept} nets held, {len(added_cells)} cells added")


if __name__ == "__main__":
    main()
