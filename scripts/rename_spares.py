#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rename_spares.py : used spare flip-flops named as their RTL registers
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy of a layout netlist with used spare flip-flops renamed")
    parser.add_argument("--netlist", required=True, help="netlist of the ECO's layout")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--mapping", required=True, help="mapping table of the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Spares that became registers: the column names a register of the RTL
    registers = {}
    with open(args.mapping) as handle:
        for line in handle:
            if not line.startswith("spare "):
                continue
            fields = re.split(r"\s{2,}", line[len("spare "):].strip())
            if len(fields) >= 2 and "SDFH" in fields[0]:
                registers[fields[0]] = fields[1]
    if not registers:
        sys.exit("rename spares: the mapping table names no spare flip-flop")

    # The synthesized netlist gives each register's instance name
    with open(args.synth) as handle:
        synth = handle.read()
    names = {}
    for spare, register in registers.items():
        found = re.findall(r"\\(" + re.escape(register) + r"\$\S+)\s", synth)
        if len(found) != 1:
            sys.exit(f"rename spares: {len(found)} instances of {register} in {args.synth}")
        names[spare] = found[0]

    with open(args.netlist) as handle:
        text = handle.read()
    for spare, name in names.items():
        text, count = re.subn(r"(\s)" + re.escape(spare) + r"(\s+\()", lambda m: f"{m.group(1)}\\{name} {m.group(2)}", text)
        if count != 1:
            sys.exit(f"rename spares: {count} instances named {spare} in {args.netlist}")
        print(f"rename spares: {spare} as {name}")
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
