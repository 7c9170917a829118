#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_list.py : hand-off list and count check of the spare cells
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys

MASTER_SUFFIX = "_ASAP7_75t_R"
SECTION = "Spare cells"
RULER = re.compile(r"^# -{20,}$")
FLOP_FUNCTION = re.compile(r"^S?DF")
SPARE_NAME = re.compile(r"^spare_c(\d+)r(\d+)_(\w+)_(\d+)$")
PLACED = ("PLACED", "FIXED", "FIRM")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def section_lines(path):
    """Lines of the ruled section of the settings that holds the spare cells."""
    lines = open(path).read().splitlines()
    for index in range(len(lines) - 2):
        if RULER.match(lines[index]) and lines[index + 1] == f"# {SECTION}" and RULER.match(lines[index + 2]):
            body = []
            for line in lines[index + 3:]:
                if RULER.match(line):
                    break
                body.append(line)
            return body
    raise Unreadable(f"{path}: no section '{SECTION}'")


def read_settings(path):
    """The set commands of the section, as words or lists of words."""
    values = {}
    statement = ""
    depth = 0
    for line in section_lines(path):
        if depth == 0 and (not line.strip() or line.lstrip().startswith("#")):
            continue
        statement += line + "\n"
        depth += line.count("{") - line.count("}")
        if depth < 0:
            raise Unreadable(f"{path}: unbalanced braces in '{statement.strip()}'")
        if depth > 0:
            continue
        match = re.fullmatch(r"\s*set\s+(\w+)\s+(\{(.*)\}|\S+)\s*", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: '{statement.strip()}' is no set command")
        values[match.group(1)] = match.group(3).split() if match.group(3) is not None else match.group(2)
        statement = ""
    if depth != 0:
        raise Unreadable(f"{path}: unbalanced braces in the section '{SECTION}'")

    def pairs(name):
        words = values.get(name)
        if not isinstance(words, list) or len(words) % 2:
            raise Unreadable(f"{path}: {name} is no list of function and count")
        table = {}
        for function, count in zip(words[0::2], words[1::2]):
            if function in table:
                raise Unreadable(f"{path}: {function} stands twice in {name}")
            table[function] = int(count)
        return table

    grid = values.get("spare_grid")
    if not isinstance(grid, list) or len(grid) != 2:
        raise Unreadable(f"{path}: spare_grid is no pair of columns and rows")
    factor = values.get("spare_cone_factor")
    if not isinstance(factor, str):
        raise Unreadable(f"{path}: no spare_cone_factor")
    return {
        "columns": int(grid[0]),
        "rows": int(grid[1]),
        "cells": pairs("spare_cells"),
        "cones": pairs("spare_cone_cells"),
        "factor": float(factor),
    }


# ----------------------------------------------------------------------------
# Layout and chains
# ----------------------------------------------------------------------------

def read_def(path):
    """Units per um and every spare_ component with its master and placement."""
    units = None
    components = {}
    section = False
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            units = int(words[3])
        elif words[0] == "COMPONENTS":
            section = True
        elif section and words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            section = False
        elif section:
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise Unreadable(f"{path}: '{' '.join(words)}' is no component")
            if not words[1].startswith("spare_"):
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", " ".join(words))
            components[words[1]] = {
                "master": words[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place and place.group(2) else None,
                "y": int(place.group(3)) if place and place.group(3) else None,
                "orient": place.group(4) if place and place.group(4) else "-",
            }
    if units is None:
        raise Unreadable(f"{path}: no UNITS line")
    if section:
        raise Unreadable(f"{path}: COMPONENTS has no end")
    return units, components


def read_chains(path):
    """Chain and position of every flip-flop of the chain file."""
    places = {}
    chain = None
    chains = 0
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if words[0] == "chain" and len(words) == 2 and chain is None:
            chain = int(words[1])
        elif chain is None:
            raise Unreadable(f"{where}: '{line.strip()}' outside a chain")
        elif words[0] in ("scan_in", "scan_out", "clock", "group", "length", "out_parity") and len(words) == 2:
            pass
        elif words[0] == "flop" and len(words) == 4:
            places[words[3]] = (chain, int(words[1]))
        elif words[0] == "end" and len(words) == 1:
            chain = None
            chains += 1
        else:
            raise Unreadable(f"{where}: '{line.strip()}' is not a chain line")
    if chain is not None:
        raise Unreadable(f"{path}: chain {chain} has no end")
    if chains == 0:
        raise Unreadable(f"{path}: no chain")
    return places


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check(settings, units, components, places):
    misses = []
    rows = []
    counts = {}
    expected = {}
    for row in range(settings["rows"]):
        for column in range(settings["columns"]):
            for function, count in settings["cells"].items():
                for index in range(count):
                    expected[f"spare_c{column}r{row}_{function}_{index}"] = function

    for name, function in sorted(expected.items()):
        component = components.get(name)
        if component is None:
            misses.append(f"{name} is missing")
            continue
        master = function + MASTER_SUFFIX
        if component["master"] != master:
            misses.append(f"{name} is {component['master']}, not {master}")
            continue
        if component["status"] not in PLACED or component["x"] is None:
            misses.append(f"{name} is not placed ({component['status']})")
            continue
        if FLOP_FUNCTION.match(function) and name not in places:
            misses.append(f"{name} is in no scan chain")
            continue
        counts[function] = counts.get(function, 0) + 1

    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if match and match.group(3) == "tie":
            if component["status"] not in PLACED or component["x"] is None:
                misses.append(f"tie cell {name} is not placed ({component['status']})")
        elif name not in expected:
            misses.append(f"{name} is a spare cell that the settings do not name")

    for function, count in settings["cones"].items():
        need = math.ceil(settings["factor"] * count - 1e-9)
        have = counts.get(function, 0)
        if have < need:
            misses.append(f"{function}: {have} spares placed, {need} needed "
                          f"({settings['factor']:g} times {count})")

    def order(name):
        match = SPARE_NAME.match(name)
        return (int(match.group(2)), int(match.group(1)), name) if match else (-1, -1, name)

    for name in sorted(components, key=order):
        component = components[name]
        match = SPARE_NAME.match(name)
        group = f"c{match.group(1)}r{match.group(2)}" if match else "-"
        chain, position = places.get(name, ("-", "-"))
        x = f"{component['x'] / units:.3f}" if component["x"] is not None else "-"
        y = f"{component['y'] / units:.3f}" if component["y"] is not None else "-"
        rows.append((group, name, component["master"], x, y, component["orient"], str(chain), str(position)))
    return misses, rows, counts


def write_list(path, rows):
    header = ("group", "cell", "master", "x_um", "y_um", "orient", "chain", "position")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    with open(path, "w") as out:
        out.write("# spare cells of sse: lower-left corner in um, orientation, and scan chain\n")
        out.write("# and position in it for a flip-flop; tie cells hold the spares' inputs low\n")
        for row in [header] + rows:
            out.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a layout and check their counts.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--chains", required=True, help="chain definition file")
    parser.add_argument("--settings", default="flow/1g25/settings.tcl", help="layout settings with the spare cells")
    parser.add_argument("--out", required=True, help="hand-off list to write")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        units, components = read_def(args.def_file)
        places = read_chains(args.chains)
        misses, rows, counts = check(settings, units, components, places)
        write_list(args.out, rows)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"spare list: cannot read input: {error}")
        print("spare list: FAIL")
        sys.exit(2)

    for miss in misses[:200]:
        print(f"MISS {miss}")
    if len(misses) > 200:
        print(f"MISS ... and {len(misses) - 200} more")
    groups = settings["columns"] * settings["rows"]
    ties = sum(1 for name in components if re.match(r"^spare_c\d+r\d+_tie_\d+$", name))
    flops = sum(count for function, count in counts.items() if FLOP_FUNCTION.match(function))
    print(f"spare list: {len(rows)} cells in {groups} groups, {sum(counts.values())} spares placed "
          f"({flops} flip-flops in chains), {ties} tie cells, written to {args.out}")
    ratios = [(counts.get(function, 0) / count, function) for function, count in settings["cones"].items() if count > 0]
    if ratios:
        lowest, function = min(ratios)
        print(f"spare list: lowest ratio to the copied cones {lowest:.2f} ({function}), "
              f"{settings['factor']:g} needed")
    print("spare list: " + ("FAIL" if misses else "PASS"))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
