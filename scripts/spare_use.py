#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_use.py : spare list with the ECO's use of each spare
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="mark the spares that an ECO's mapping table uses")
    parser.add_argument("--spares", required=True, help="spare list of spare_list.py")
    parser.add_argument("--mapping", required=True, help="mapping table of the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    uses = {}
    with open(args.mapping) as handle:
        for line in handle:
            if not line.startswith("spare "):
                continue
            fields = re.split(r"\s{2,}", line[len("spare "):].strip())
            if len(fields) < 3:
                sys.exit(f"spare use: cannot read '{line.strip()}'")
            uses[fields[0]] = fields[1]

    lines = []
    found = set()
    with open(args.spares) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if text.startswith("#"):
                lines.append(text)
                continue
            words = text.split()
            if words and words[0] == "group":
                lines.append(f"{text}  use")
                continue
            if len(words) < 2:
                continue
            use = uses.get(words[1], "-")
            if words[1] in uses:
                found.add(words[1])
            lines.append(f"{text}  {use}")
    missing = sorted(set(uses) - found)
    if missing:
        sys.exit(f"spare use: used spares not in the spare list: {missing}")
    if not uses:
        sys.exit("spare use: the mapping table names no spare")

    lines.insert(0, f"# used spares are marked with what the ECO made of them ({len(uses)} of them)")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare use: {len(uses)} spares used, list in {args.out}")


if __name__ == "__main__":
    main()
