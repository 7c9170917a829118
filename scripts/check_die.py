#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_die.py : die of a DEF against a fixed outline
# ----------------------------------------------------------------------------
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--die", required=True, help="width x height in um, such as 363.20x243.54")
    args = parser.parse_args()

    width, height = (float(value) for value in args.die.lower().split("x"))
    text = open(args.def_file).read(1 << 20)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        print(f"FAIL: no UNITS or DIEAREA line in {args.def_file}")
        return 1

    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    found = ((x1 - x0) / dbu, (y1 - y0) / dbu)
    print(f"die: {found[0]:.3f} x {found[1]:.3f} um at ({x0 / dbu:.3f}, {y0 / dbu:.3f}), "
          f"expected {width:.3f} x {height:.3f} um at the origin")
    if (x0, y0) != (0, 0) or abs(found[0] - width) > 0.005 or abs(found[1] - height) > 0.005:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
