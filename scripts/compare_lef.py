#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_lef.py : outline and pins of two block abstracts
# ----------------------------------------------------------------------------
import argparse
import re
import sys


def read_lef(path):
    """Size, then per pin its direction, use and shapes (layer, rectangle), in file order."""
    size = None
    pins = {}
    order = []
    pin = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
            order.append(pin)
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            numbers = tuple(round(float(value), 3) for value in re.findall(r"-?\d+\.?\d*", line))
            pins[pin]["shapes"].append((layer, numbers))
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE or no PIN")
    for entry in pins.values():
        entry["shapes"].sort()
    return size, pins, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--reference", required=True, help="abstract it must equal in size and pins")
    args = parser.parse_args()

    try:
        size, pins, order = read_lef(args.lef)
        ref_size, ref_pins, ref_order = read_lef(args.reference)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    misses = []
    if size != ref_size:
        misses.append(f"size {size[0]} x {size[1]}, reference {ref_size[0]} x {ref_size[1]}")
    for name in sorted(set(ref_pins) - set(pins)):
        misses.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(ref_pins)):
        misses.append(f"pin {name} not in the reference")
    for name in sorted(set(pins) & set(ref_pins)):
        for key in ("direction", "use", "shapes"):
            if pins[name][key] != ref_pins[name][key]:
                misses.append(f"pin {name}: {key} differs")
    if [name for name in order if name in ref_pins] != [name for name in ref_order if name in pins]:
        misses.append("pin order differs")

    shapes = sum(len(entry["shapes"]) for entry in pins.values())
    print(f"lef: {size[0]} x {size[1]} um, {len(pins)} pins, {shapes} shapes against {args.reference}")
    for miss in misses[:20]:
        print(f"  {miss}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
