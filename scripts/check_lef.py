#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lef.py : block abstract against the routed DEF and the bumps
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    """Die size and pins, in um, with each pin's layer and rectangles."""
    scale = None
    die = None
    pins = {}
    in_pins = False
    entry = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            die = numbers
        elif words[0] == "PINS":
            in_pins = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif in_pins:
            entry.append(line)
            if line.rstrip().endswith(";"):
                add_def_pin(" ".join(entry), pins)
                entry = []
    if scale is None or die is None or not pins:
        raise Unreadable(f"{path}: units, die area or pins missing")
    if die[0] != 0 or die[1] != 0:
        raise Unreadable(f"{path}: die does not start at the origin")
    size = (die[2] / scale, die[3] / scale)
    for pin in pins.values():
        pin["rects"] = [tuple(value / scale for value in rect[:4]) + (rect[4],) for rect in pin["rects"]]
    return size, pins


def add_def_pin(text, pins):
    name = re.match(r"\s*-\s+(\S+)", text)
    if not name:
        raise Unreadable(f"pin entry without a name: {text[:80]}")
    use = re.search(r"\+\s*USE\s+(\w+)", text)
    pin = {"use": use.group(1) if use else "SIGNAL", "rects": [], "layers": set()}
    for port in text.split("+ PORT")[1:]:
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
        if not place:
            raise Unreadable(f"pin {name.group(1)} has an unplaced port")
        if place.group(3) != "N":
            raise Unreadable(f"pin {name.group(1)} has orientation {place.group(3)}, which this check does not read")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s*LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            pin["layers"].add(layer)
            pin["rects"].append((x + int(x1), y + int(y1), x + int(x2), y + int(y2), layer))
    pins[name.group(1)] = pin


def read_lef(path):
    """The one macro's size, origin, pins (by port) and obstructions."""
    macro = None
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    port = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                raise Unreadable(f"{path}: more than one macro")
            macro = {"name": words[1]}
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "PIN" and not in_obstruction:
            pin = {"use": "SIGNAL", "direction": None, "ports": []}
            pins[words[1]] = pin
        elif words[0] == "USE" and pin is not None and port is None:
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "PORT":
            port = []
            pin["ports"].append(port)
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(word) for word in words[1:5])
            if in_obstruction:
                obstructions[layer].append(rect)
            elif port is not None:
                port.append(rect + (layer,))
            else:
                raise Unreadable(f"{path}: rectangle outside a port: {line.strip()}")
        elif words[0] == "END":
            if port is not None:
                port = None
            elif in_obstruction:
                in_obstruction = False
            elif pin is not None and len(words) > 1:
                pin = None
    if macro is None or "size" not in macro:
        raise Unreadable(f"{path}: no macro with a size")
    return macro, pins, obstructions


def read_feed_points(path):
    points = defaultdict(list)
    net = None
    for line in open(path):
        match = re.match(r"^sources\.(\w+)\s*=", line)
        if match:
            net = match.group(1)
            continue
        match = re.match(r'^\s*\["(\w+)",\s*(-?[\d.]+),\s*(-?[\d.]+)\]', line)
        if match:
            if net is None:
                raise Unreadable(f"{path}: feed point before any sources line")
            points[net].append((match.group(1), float(match.group(2)), float(match.group(3))))
    if not points:
        raise Unreadable(f"{path}: no feed points")
    return points


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def same(left, right, tolerance=0.0005):
    return abs(left - right) <= tolerance


def inside(x, y, rect, tolerance=0.0005):
    return rect[0] - tolerance <= x <= rect[2] + tolerance and rect[1] - tolerance <= y <= rect[3] + tolerance


def within(inner, outer):
    return inside(inner[0], inner[1], outer) and inside(inner[2], inner[3], outer)


def side(rect, size):
    """The die edge that a pin rectangle touches, or None."""
    edges = []
    if same(rect[0], 0):
        edges.append("west")
    if same(rect[2], size[0]):
        edges.append("east")
    if same(rect[1], 0):
        edges.append("south")
    if same(rect[3], size[1]):
        edges.append("north")
    return edges[0] if len(edges) == 1 else None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        pitch = float(settings["bump_pitch"])
        size, def_pins = read_def(args.def_file)
        macro, lef_pins, obstructions = read_lef(args.lef)
        points = read_feed_points(args.bumps)
    except (Unreadable, KeyError, ValueError, OSError) as error:
        print(f"unreadable input: {error}")
        print("FAIL")
        return 2

    faults = []

    # Outline
    if not (same(macro["size"][0], size[0]) and same(macro["size"][1], size[1])):
        faults.append(f"size {macro['size']} against the die {size}")
    if macro.get("origin", (0.0, 0.0)) != (0.0, 0.0):
        faults.append(f"origin {macro['origin']}, not the die's corner")

    # Signal pins, each on its edge and layer as in the DEF
    def_signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(def_signals) - set(lef_signals)):
        faults.append(f"pin {name} of the DEF is missing")
    for name in sorted(set(lef_signals) - set(def_signals)):
        faults.append(f"pin {name} is not in the DEF")

    def_counts = Counter()
    lef_counts = Counter()
    for name, pin in def_signals.items():
        for rect in pin["rects"]:
            def_counts[(side(rect, size), rect[4])] += 1
    for name, pin in lef_signals.items():
        rects = [rect for port in pin["ports"] for rect in port]
        if not rects:
            faults.append(f"pin {name} has no shape")
        for rect in rects:
            edge = side(rect, size)
            if edge is None:
                faults.append(f"pin {name} at {rect[:4]} is not on one edge")
            lef_counts[(edge, rect[4])] += 1
        if name in def_signals:
            expected = sorted(tuple(round(value, 3) for value in rect[:4]) + (rect[4],) for rect in def_signals[name]["rects"])
            found = sorted(tuple(round(value, 3) for value in rect[:4]) + (rect[4],) for rect in rects)
            if expected != found:
                faults.append(f"pin {name}: {found} against the DEF's {expected}")

    print("Signal pins by edge and layer:")
    print(f"  {'edge':<8} {'layer':<6} {'DEF':>5} {'LEF':>5}")
    for key in sorted(set(def_counts) | set(lef_counts), key=lambda key: (str(key[0]), key[1])):
        print(f"  {str(key[0]):<8} {key[1]:<6} {def_counts[key]:>5} {lef_counts[key]:>5}")
        if def_counts[key] != lef_counts[key]:
            faults.append(f"{key[0]} {key[1]}: {lef_counts[key]} pins against the DEF's {def_counts[key]}")

    # Supply pins, one port under each bump pad, on the straps of the DEF
    print("Supply pins:")
    print(f"  {'net':<4} {'bumps':>5} {'ports':>5} {'shapes':>6} {'points':>6} {'covered':>7}")
    for net, use in SUPPLIES.items():
        pin = lef_pins.get(net)
        if pin is None:
            faults.append(f"supply pin {net} is missing")
            continue
        if pin["use"] != use:
            faults.append(f"supply pin {net} has USE {pin['use']}")
        straps = [rect for rect in def_pins.get(net, {"rects": []})["rects"] if rect[4] == "M9"]
        if not straps:
            faults.append(f"the DEF has no M9 shape of {net}")
        fed = points.get(net, [])
        bumps = defaultdict(list)
        for layer, x, y in fed:
            if layer != "M9":
                faults.append(f"{net} feed point on {layer}")
            bumps[(math.floor(x / pitch), math.floor(y / pitch))].append((x, y))

        shapes = 0
        covered = 0
        ports_of_bump = Counter()
        for index, port in enumerate(pin["ports"]):
            held = set()
            for rect in port:
                shapes += 1
                if rect[4] != "M9":
                    faults.append(f"{net} port {index} has a shape on {rect[4]}")
                if not any(within(rect, strap) for strap in straps):
                    faults.append(f"{net} port {index} shape {rect[:4]} lies on no {net} strap of the DEF")
            for bump, bump_points in bumps.items():
                if any(inside(x, y, rect) for x, y in bump_points for rect in port):
                    held.add(bump)
            if len(held) != 1:
                faults.append(f"{net} port {index} holds the feed points of {len(held)} bumps")
            for bump in held:
                ports_of_bump[bump] += 1
        for _, x, y in fed:
            if any(inside(x, y, rect) for port in pin["ports"] for rect in port):
                covered += 1
            else:
                faults.append(f"{net} feed point ({x}, {y}) lies under no pin")
        for bump in bumps:
            if ports_of_bump[bump] != 1:
                faults.append(f"{net} bump {bump} has {ports_of_bump[bump]} ports")
        if len(pin["ports"]) != len(bumps):
            faults.append(f"{net}: {len(pin['ports'])} ports against {len(bumps)} bumps")
        print(f"  {net:<4} {len(bumps):>5} {len(pin['ports']):>5} {shapes:>6} {len(fed):>6} {covered:>7}")

    # Obstructions over the whole die on every routing layer
    print("Obstructions:")
    for layer in ROUTING_LAYERS:
        whole = any(rect[0] <= 0 and rect[1] <= 0 and rect[2] >= size[0] - 0.0005 and rect[3] >= size[1] - 0.0005
                    for rect in obstructions.get(layer, []))
        print(f"  {layer:<4} {'whole die' if whole else 'NOT COVERED'}")
        if not whole:
            faults.append(f"{layer} is not covered by an obstruction")

    for fault in faults[:40]:
        print(f"fault: {fault}")
    if len(faults) > 40:
        print(f"fault: ... and {len(faults) - 40} more")
    print(f"lef {args.lef}: {len(lef_signals)} signal pins, {len(faults)} faults")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
