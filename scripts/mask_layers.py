#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_layers.py : GDS layers that differ between two layouts
# ----------------------------------------------------------------------------

import argparse
import collections
import sys

import klayout.db as db

# Metal and via layers of ASAP7 with their drawing, label and pin datatypes;
# every other layer belongs to the base (devices, wells, implants, cell
# boundaries)
METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
VIAS = {18: "V0", 21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
LABELS = {29: "V0"}


def mask_of(layer):
    number = layer.layer
    for table in (METALS, VIAS, LABELS):
        if number in table:
            return table[number]
    return None


def main():
    parser = argparse.ArgumentParser(description="layers whose shapes differ between two GDS files")
    parser.add_argument("--start", required=True, help="GDS of the layout that was taped out")
    parser.add_argument("--eco", required=True, help="GDS of the change")
    parser.add_argument("--out", required=True, help="table of the layers that differ")
    args = parser.parse_args()

    layouts = []
    for path in (args.start, args.eco):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"mask layers: {path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    start, eco = layouts
    if start.dbu != eco.dbu:
        sys.exit(f"mask layers: database units differ ({start.dbu}, {eco.dbu})")

    # ------------------------------------------------------------------------
    # Shapes and instances that only one layout holds
    # ------------------------------------------------------------------------

    shapes = collections.Counter()
    instances = collections.Counter()
    cells_one_side = []
    state = {"layer": None, "cell": None}
    diff = db.LayoutDiff()

    def begin_layer(layer, index_a, index_b):
        state["layer"] = (layer.layer, layer.datatype)

    def begin_cell(cell_a, cell_b):
        state["cell"] = (cell_a or cell_b).name

    def shape_only(side):
        def record(*_):
            shapes[(state["layer"], side)] += 1
        return record

    def instance_only(side):
        def record(instance, *_):
            instances[(instance.cell_index, side)] += 1
        return record

    diff.on_begin_layer = begin_layer
    diff.on_begin_cell = begin_cell
    for kind in ("polygon", "path", "box", "edge", "text"):
        setattr(diff, f"on_{kind}_in_a_only", shape_only("start"))
        setattr(diff, f"on_{kind}_in_b_only", shape_only("eco"))
    diff.on_instance_in_a_only = instance_only("start")
    diff.on_instance_in_b_only = instance_only("eco")
    diff.on_cell_in_a_only = lambda cell: cells_one_side.append(("start", cell.name))
    diff.on_cell_in_b_only = lambda cell: cells_one_side.append(("eco", cell.name))
    identical = diff.compare(start, eco, db.LayoutDiff.SmartCellMapping | db.LayoutDiff.Verbose)

    # An instance that one side holds alone puts every layer of its cell,
    # down its hierarchy, into the comparison
    def layers_under(layout, cell_index):
        found = set()
        cell = layout.cell(cell_index)
        for index in [cell.cell_index()] + list(cell.each_child_cell()):
            for child in [index] + list(layout.cell(index).called_cells()):
                for layer_index in layout.layer_indexes():
                    if not layout.cell(child).shapes(layer_index).is_empty():
                        info = layout.get_info(layer_index)
                        found.add((info.layer, info.datatype))
        return found

    layer_counts = collections.defaultdict(lambda: {"start": 0, "eco": 0, "instances": 0})
    for (layer, side), count in shapes.items():
        layer_counts[layer][side] += count
    placed = collections.Counter()
    for (cell_index, side), count in instances.items():
        layout = start if side == "start" else eco
        placed[(layout.cell(cell_index).name, side)] += count
        for layer in layers_under(layout, cell_index):
            layer_counts[layer]["instances"] += count

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------

    base = []
    masks = set()
    lines = [
        f"# mask_layers.py: {args.eco} against {args.start}",
        "# layer/datatype, mask, shapes only in the start, only in the change,",
        "# and instances on either side alone that hold the layer",
        f"{'layer':<10} {'mask':<6} {'start':>8} {'change':>8} {'instances':>10}",
    ]
    for layer in sorted(layer_counts):
        counts = layer_counts[layer]
        mask = mask_of(db.LayerInfo(*layer))
        name = mask if mask else "base"
        lines.append(f"{layer[0]}/{layer[1]:<7} {name:<6} {counts['start']:>8} {counts['eco']:>8} {counts['instances']:>10}")
        if mask:
            masks.add(mask)
        else:
            base.append(f"{layer[0]}/{layer[1]}")
    ordered = sorted(masks, key=lambda mask: (int(mask[1:]), mask[0] == "V"))
    lines.append("")
    lines.append(f"masks to make again: {', '.join(ordered) if ordered else 'none'}")
    for (name, side), count in sorted(placed.items()):
        lines.append(f"instances of {name} only in the {'start' if side == 'start' else 'change'}: {count}")
    for side, name in cells_one_side:
        lines.append(f"cell {name} only in the {'start' if side == 'start' else 'change'}")
    if base:
        lines.append(f"base layers that differ: {', '.join(base)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[3:]))

    if identical != (not layer_counts and not cells_one_side):
        print("mask layers: FAIL, the comparison's verdict and its differences disagree")
        sys.exit(1)
    if base:
        print("mask layers: FAIL, base layers differ")
        sys.exit(1)
    if not masks:
        print("mask layers: FAIL, no layer differs, so the change is not in the file")
        sys.exit(1)
    print("mask layers: PASS, metal and via layers only")


if __name__ == "__main__":
    main()
