#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed layout against the floorplan targets
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

MACRO_COUNTS = {
    "fakeram_256x128": 16,
    "fakeram_256x64": 6,
    "fakeram7_2048x39": 4,
    "fakeram7_256x256": 1,
}
ALLOWED_ORIENTATIONS = {"N", "FN"}
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.02
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

AHB_PORTS = re.compile(r"^(hresetn|hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]"
                       r"|hready|hrdata\[\d+\]|hreadyout|hresp|irq)$")
CORNER_PORTS = re.compile(r"^(clk|hclk|rst_n|shift_clk[0-3]|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            settings[match.group(1)] = value.strip("{}").split() if value.startswith("{") else value
    return settings


def lef_sizes(lef_dir):
    sizes = {}
    for name in os.listdir(lef_dir):
        if not name.endswith(".lef"):
            continue
        macro = None
        for line in open(os.path.join(lef_dir, name)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    layout = {"components": [], "pins": {}, "rows": [], "wire_layers": set()}
    section = None
    text = open(path).read()
    layout["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = [int(value) / layout["dbu"] for value in die.groups()]
    statement = ""
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if words[0] == "ROW":
            layout["rows"].append((int(words[3]) / layout["dbu"], int(words[4]) / layout["dbu"],
                                   words[5], int(words[7]), int(words[9]), int(words[11])))
            continue
        if section is None:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        parse_statement(layout, section, statement.strip())
        statement = ""
    return layout


def parse_statement(layout, section, statement):
    dbu = layout["dbu"]
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        name, master = statement.split()[1:3]
        placed = (match.group(3), int(match.group(4)) / dbu, int(match.group(5)) / dbu, match.group(6)) if match else None
        layout["components"].append((name, master, placed))
    elif section == "PINS":
        name = statement.split()[1]
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            return
        layer = re.search(r"\+ LAYER (\S+)", statement)
        where = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        layout["pins"][name] = (layer.group(1) if layer else None,
                                (int(where.group(1)) / dbu, int(where.group(2)) / dbu) if where else None)
    elif section == "NETS":
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", statement):
            layout["wire_layers"].add(layer)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = lef_sizes(args.lef_dir)
    placed = read_def(args.placed)
    misses = []

    def check(condition, message):
        if not condition:
            misses.append(message)

    # Core from the rows of the floorplan
    floorplan = read_def(args.floorplan)
    rows = floorplan["rows"]
    check(rows, "floorplan has no rows")
    if not rows:
        report(misses)
    site_w, row_h = sizes[settings["site"]] if settings["site"] in sizes else (0.054, 0.27)
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[0] + row[3] * row[5] / floorplan["dbu"] for row in rows)
    core_y1 = max(row[1] for row in rows) + row_h
    core_w, core_h = core_x1 - core_x0, core_y1 - core_y0

    # ------------------------------------------------------------------------
    # Outline and utilization at the synthesized netlist
    # ------------------------------------------------------------------------

    target = float(settings["utilization"])
    aspect = float(settings["aspect_ratio"])
    cell_area = 0.0
    macro_area = 0.0
    for master in re.findall(r"^\s*([A-Za-z0-9_]+)\s+\S+\s*\(", open(args.netlist).read(), re.M):
        if master in MACRO_COUNTS:
            macro_area += sizes[master][0] * sizes[master][1]
        elif master in sizes:
            cell_area += sizes[master][0] * sizes[master][1]
    utilization = (cell_area + macro_area) / (core_w * core_h)
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.3f} at the synthesized netlist, target {target}")
    check(abs(core_w / core_h - aspect) <= ASPECT_TOLERANCE, f"core aspect {core_w / core_h:.3f}, target {aspect}")

    # ------------------------------------------------------------------------
    # Macros: count, orientation, inside the core, no overlap, halo
    # ------------------------------------------------------------------------

    halo = float(settings["macro_halo"])
    macros = []
    for name, master, place in placed["components"]:
        if master not in MACRO_COUNTS:
            continue
        check(place is not None and place[0] in ("FIXED", "FIRM", "PLACED"), f"macro {name} is not placed")
        if place is None:
            continue
        check(place[3] in ALLOWED_ORIENTATIONS, f"macro {name} has orientation {place[3]}, not R0 or MY")
        width, height = sizes[master]
        box = (place[1], place[2], place[1] + width, place[2] + height)
        check(box[0] >= core_x0 - 1e-3 and box[1] >= core_y0 - 1e-3 and box[2] <= core_x1 + 1e-3
              and box[3] <= core_y1 + 1e-3, f"macro {name} leaves the core")
        macros.append((name, master, box))
    for master, count in MACRO_COUNTS.items():
        found = sum(1 for macro in macros if macro[1] == master)
        check(found == count, f"{found} placed {master}, expected {count}")
    for i, first in enumerate(macros):
        for second in macros[i + 1:]:
            overlap = min(first[2][2], second[2][2]) - max(first[2][0], second[2][0]) > 1e-3 and \
                min(first[2][3], second[2][3]) - max(first[2][1], second[2][1]) > 1e-3
            check(not overlap, f"macros {first[0]} and {second[0]} overlap")

    keep_outs = [(box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
                 for _, _, box in macros]
    crossing_rows = 0
    for x, y, _, count, _, step in placed["rows"]:
        row_box = (x, y, x + count * step / placed["dbu"], y + row_h)
        if any(row_box[0] < k[2] and row_box[2] > k[0] and row_box[1] < k[3] and row_box[3] > k[1] for k in keep_outs):
            crossing_rows += 1
    check(crossing_rows == 0, f"{crossing_rows} rows enter a macro halo of {halo} um")
    intruders = 0
    for name, master, place in placed["components"]:
        if master in MACRO_COUNTS or place is None or master not in sizes:
            continue
        box = (place[1], place[2], place[1] + sizes[master][0], place[2] + sizes[master][1])
        if any(box[0] < k[2] and box[2] > k[0] and box[1] < k[3] and box[3] > k[1] for k in keep_outs):
            intruders += 1
    check(intruders == 0, f"{intruders} cells inside a macro halo")

    # ------------------------------------------------------------------------
    # Pins: edges and windows
    # ------------------------------------------------------------------------

    die_x0, die_y0, die_x1, die_y1 = placed["die"]

    def edge_of(point):
        x, y = point
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        return min(distances, key=distances.get)

    angle = sorted((name for name, master, _ in macros if master == "fakeram_256x128"), key=natural_key)
    boxes = {name: box for name, _, box in macros}
    windows = {}
    for k in range(8):
        if len(angle) == 16:
            west, east = boxes[angle[2 * k]], boxes[angle[2 * k + 1]]
            windows[k] = (west[2], east[0])
    ahb_window = [float(value) for value in settings["ahb_window"]]
    map_window = [float(value) for value in settings["map_window"]]
    corner = float(settings["corner_window"])

    check(len(placed["pins"]) > 0, "placed layout has no pins")
    for name, (layer, point) in placed["pins"].items():
        if point is None:
            misses.append(f"pin {name} is not placed")
            continue
        check(layer in SIGNAL_LAYERS, f"pin {name} on {layer}, above the signal layers")
        edge = edge_of(point)
        x_core = point[0] - core_x0
        data = re.match(r"^s_axis_tdata\[(\d+)\]$", name)
        if data and windows:
            window = windows[int(data.group(1)) // 32]
            check(edge == "north" and window[0] <= point[0] <= window[1],
                  f"pin {name} at {point} is not above the channel of its angle")
        elif name.startswith("s_axis_"):
            check(edge == "north" and any(w[0] <= point[0] <= w[1] for w in windows.values()),
                  f"pin {name} at {point} is not above an angle channel")
        elif name.startswith("m_axis_"):
            check(edge == "south" and map_window[0] <= x_core <= map_window[1],
                  f"pin {name} at {point} is outside the slowness window")
        elif AHB_PORTS.match(name):
            check(edge == "south" and ahb_window[0] <= x_core <= ahb_window[1],
                  f"pin {name} at {point} is outside the AHB-Lite window")
        elif CORNER_PORTS.match(name):
            near = (edge == "west" and point[1] - die_y0 <= corner) or (edge == "south" and point[0] - die_x0 <= corner)
            check(near, f"pin {name} at {point} is not within {corner} um of the southwest corner")
        else:
            misses.append(f"pin {name} belongs to no interface")

    # ------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------

    check(settings.get("signal_layer_top") == "M7", f"signal top layer {settings.get('signal_layer_top')}, not M7")
    check(settings.get("signal_layers") == "M1-M7", f"signal layers {settings.get('signal_layers')}, not M1-M7")
    above = sorted(placed["wire_layers"] - set(SIGNAL_LAYERS))
    check(not above, f"signal wires on {above}")

    print(f"core {core_w:.2f} x {core_h:.2f} um, utilization {utilization:.3f} at synthesis, "
          f"{len(macros)} macros, {len(placed['pins'])} pins")
    report(misses)


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def report(misses):
    for miss in misses:
        print(f"MISS {miss}")
    print("floorplan check: " + ("FAIL" if misses else "PASS"))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
