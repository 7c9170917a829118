# ----------------------------------------------------------------------------
# floorplan_image.py : floorplan picture of a placed DEF
# ----------------------------------------------------------------------------

# Writes IMAGE_FILE (doc/images/sse_floorplan.png when run by make
# floorplan-image). The picture is drawn from the DEF's rows, macros,
# flip-flops and pins alone, without wires. Synthesis leaves the
# combinational cells without the names of their units, so only the
# flip-flops show where each unit's logic has settled.

import os
import re
from fnmatch import fnmatch

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["DEF_FILE"]
lef_files = os.environ["LEF_FILES"].split()
image_file = os.environ["IMAGE_FILE"]
image_width = int(os.environ.get("IMAGE_WIDTH", "1100"))

# Cells of an ECO, named one a line, drawn over everything else
highlight_names = set()
if os.environ.get("HIGHLIGHT_FILE"):
    with open(os.environ["HIGHLIGHT_FILE"]) as handle:
        highlight_names = {line.strip() for line in handle if line.strip()}
highlight_title = os.environ.get("HIGHLIGHT_TITLE", "new cells")
highlight_color = 0x000000

# ----------------------------------------------------------------------------
# Groups and colours
# ----------------------------------------------------------------------------

unit_groups = [
    ("angle buffers, writer", ["g_angle*", "u_writer*"],                       0x2f6fd6),
    ("crossbar",              ["u_crossbar*"],                                 0x17a2b8),
    ("lanes",                 ["g_lane*"],                                     0x28a745),
    ("result, CORDIC, unwrap", ["u_result_buffer*", "u_cordic*", "u_unwrap*"], 0xe0a800),
    ("measurement store",     ["u_store*"],                                    0xfd7e14),
    ("solver, output",        ["u_solver*", "u_stream_out*"],                  0xc2185b),
    ("fabric, reset",         ["u_ahb*", "u_cdc*", "u_reset_sync*"],           0x6f42c1),
]

pin_groups = [
    ("beamformer stream", ["s_axis_*"],                                        0xe53935),
    ("slowness stream",   ["m_axis_*"],                                        0x111111),
    ("AHB-Lite, irq",     ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready",
                           "hrdata", "hreadyout", "hresp", "irq"],            0x795548),
    ("clocks and test",   ["clk", "hclk", "shift_clk*", "rst_n", "test_mode", "scan_en", "scan_in"], 0xff00ff),
    ("scan_out",          ["scan_out"],                                        0x8bc34a),
]

row_color = 0xeeeeee
logic_color = 0xc8c8c8
macro_color = 0x9fb4c7
outline_color = 0x404040

# ----------------------------------------------------------------------------
# Cell sizes from LEF
# ----------------------------------------------------------------------------

sizes = {}
for lef_file in lef_files:
    master = None
    with open(lef_file) as lef:
        for line in lef:
            if line.startswith("MACRO "):
                master = line.split()[1]
            elif master and line.strip().startswith("SIZE "):
                fields = line.split()
                sizes[master] = (float(fields[1]), float(fields[3]))
                master = None

# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------

with open(def_file) as handle:
    text = handle.read()

dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]


def section(name):
    begin = text.index("\n%s " % name)
    end = text.index("\nEND %s" % name, begin)
    return text[begin:end]


rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
components = re.findall(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section("COMPONENTS"), re.M)
pins = []
for entry in re.split(r"\n\s+- ", section("PINS"))[1:]:
    place = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", entry)
    if place and "USE SIGNAL" in entry:
        pins.append((entry.split()[0], int(place.group(1)) / dbu, int(place.group(2)) / dbu))

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")


def layer(number):
    return layout.layer(number, 0)


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


rows_layer = layer(1)
logic_layer = layer(2)
macro_layer = layer(3)
outline_layer = layer(4)
text_layer = layer(5)
unit_layers = [layer(10 + index) for index in range(len(unit_groups))]
pin_layers = [layer(30 + index) for index in range(len(pin_groups))]

top.shapes(outline_layer).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                           db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                           db.DPoint(die[0], die[1])], 0.6))

# Standard-cell rows, one site high
row_height = round(0.270 * dbu)
row_region = db.Region()
for x, y, count_x, step_x in rows:
    x0, y0 = int(x), int(y)
    row_region.insert(db.Box(x0, y0, x0 + int(count_x) * int(step_x), y0 + row_height))
top.shapes(rows_layer).insert(row_region.merged())

# Macros, flip-flops by unit, other cells
flop_regions = [db.Region() for _ in unit_groups]
logic_region = db.Region()
highlight_region = db.Region()
macro_boxes = []
for name, master, x, y, orient in components:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x), int(y)
    shape = db.Box(x0, y0, x0 + round(width * dbu), y0 + round(height * dbu))
    if master.startswith("fakeram"):
        macro_boxes.append(shape)
        continue
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    plain = name.replace("\\", "")
    if plain in highlight_names:
        highlight_region.insert(shape)
        continue
    for index, (title, patterns, color) in enumerate(unit_groups):
        if master.startswith("SDF") and any(fnmatch(plain, pattern) for pattern in patterns):
            flop_regions[index].insert(shape)
            break
    else:
        logic_region.insert(shape)

for shape in macro_boxes:
    top.shapes(macro_layer).insert(shape)
top.shapes(logic_layer).insert(logic_region)

# Each flip-flop is drawn a little larger so that a unit reads as an area at
# this scale; the smaller groups are drawn last so that they stay visible.
grow = round(0.5 * dbu)
order = sorted(range(len(unit_groups)), key=lambda index: -flop_regions[index].count())
for index in order:
    top.shapes(unit_layers[index]).insert(flop_regions[index].sized(grow).merged())
highlight_layer = layer(50)
if highlight_names:
    top.shapes(highlight_layer).insert(highlight_region.sized(2 * grow).merged())

# Pins, drawn as marks reaching 5 um into the die across 1.5 um at least
mark_depth = 5.0
mark_width = 1.5
pin_counts = [0] * len(pin_groups)
pin_places = {}
for name, px, py in pins:
    base = name.split("[")[0]
    for index, (title, patterns, color) in enumerate(pin_groups):
        if any(fnmatch(base, pattern) for pattern in patterns):
            break
    else:
        continue
    pin_counts[index] += 1
    pin_places.setdefault(index, []).append((px, py))
    if px <= die[0] + 1:
        mark = box(die[0], py - mark_width / 2, die[0] + mark_depth, py + mark_width / 2)
    elif px >= die[2] - 1:
        mark = box(die[2] - mark_depth, py - mark_width / 2, die[2], py + mark_width / 2)
    elif py <= die[1] + 1:
        mark = box(px - mark_width / 2, die[1], px + mark_width / 2, die[1] + mark_depth)
    else:
        mark = box(px - mark_width / 2, die[3] - mark_depth, px + mark_width / 2, die[3])
    top.shapes(pin_layers[index]).insert(mark)

# ----------------------------------------------------------------------------
# Labels and legend
# ----------------------------------------------------------------------------

text_size = 4.5
margin = 12.0


def label(string, x, y, halign, valign, size=3.5):
    text = db.DText(string, db.DTrans(db.DVector(x, y)), size, 0)
    text.halign = halign
    text.valign = valign
    top.shapes(text_layer).insert(text)


# Beamformer pins stand in four windows, one per angle column
north = sorted(pin_places.get(0, []))
clusters = []
for px, py in north:
    if clusters and px - clusters[-1][-1] < 10.0:
        clusters[-1].append(px)
    else:
        clusters.append([px])
for column, cluster in enumerate(clusters):
    label("angles %d, %d" % (column, column + 4), sum(cluster) / len(cluster), die[3] + 2.0, db.HAlign.HAlignCenter, db.VAlign.VAlignBottom)

# The south windows are close, so the slowness stream is labelled a line lower
for index, name, drop in ((1, "slowness stream", 7.0), (2, "AHB-Lite", 2.0), (4, "scan_out", 2.0)):
    places = pin_places.get(index, [])
    if places:
        xs = sorted(px for px, py in places)
        label(name, xs[len(xs) // 2], die[1] - drop, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)

places = pin_places.get(3, [])
if places:
    ys = sorted(py for px, py in places)
    label("clocks,", die[0] - 2.0, ys[len(ys) // 2] + 2.0, db.HAlign.HAlignRight, db.VAlign.VAlignBottom)
    label("test", die[0] - 2.0, ys[len(ys) // 2] - 2.0, db.HAlign.HAlignRight, db.VAlign.VAlignTop)

legend_x = die[2] + 8.0
legend_y = die[3] - 6.0
legend_step = 9.0

entries = [("standard-cell rows", rows_layer), ("other cells", logic_layer), ("SRAM macros", macro_layer)]
entries += [("flip-flops: %s" % group[0], unit_layers[index]) for index, group in enumerate(unit_groups)]
entries += [("pins: %s (%d)" % (group[0], pin_counts[index]), pin_layers[index]) for index, group in enumerate(pin_groups)]
if highlight_names:
    entries.append(("%s (%d)" % (highlight_title, highlight_region.count()), highlight_layer))

for position, (name, layer_index) in enumerate(entries):
    y = legend_y - position * legend_step
    top.shapes(layer_index).insert(box(legend_x, y - 2.5, legend_x + 6.0, y + 2.5))
    label(name, legend_x + 9.0, y, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter, text_size)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", str(text_size))
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("bitmap-oversampling", "2")
view.show_layout(layout, False)
view.max_hier()


def show(layer_index, color, frame=None):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = color
    properties.frame_color = color if frame is None else frame
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


show(rows_layer, row_color)
show(logic_layer, logic_color)
for index in range(len(unit_groups)):
    show(unit_layers[index], unit_groups[index][2])
show(macro_layer, macro_color, frame=0x3a5570)
for index in range(len(pin_groups)):
    show(pin_layers[index], pin_groups[index][2])
if highlight_names:
    show(highlight_layer, highlight_color)
show(outline_layer, outline_color)
show(text_layer, 0x000000)

left = die[0] - 30.0
right = legend_x + 140.0
bottom = die[1] - margin - 4.0
view.zoom_box(box(left, bottom, right, die[3] + margin))
height = round(image_width * (die[3] + margin - bottom) / (right - left))
view.save_image(image_file, image_width, height)
print("floorplan image: %s, %d x %d pixels, %d macros, %d pins" % (image_file, image_width, height, len(macro_boxes), sum(pin_counts)))
