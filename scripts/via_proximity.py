# ----------------------------------------------------------------------------
# via_proximity.py : router V1 cuts near the cells' own V1 cuts
# ----------------------------------------------------------------------------

# Counts, over the whole merged GDS, the V1 cuts that the router drew closer
# than a given distance to a V1 cut inside a cell. This is the placement that
# the deck's V1 corner rule catches in its sampled windows; the count shows
# whether the cause is gone across the die. Exits 1 above the allowed count.

import argparse
import sys

import klayout.db as db

V1 = (21, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--distance-nm", type=float, default=23.0)
    parser.add_argument("--allowed", type=int, default=0)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer = layout.find_layer(*V1)
    if layer is None:
        print("via proximity: no V1 layer in", args.gds)
        return 1

    # Router and grid vias sit in via cells or in the top cell; the rest are
    # drawn inside the standard cells
    router = db.Region()
    cells = db.Region()
    shapes = top.begin_shapes_rec(layer)
    while not shapes.at_end():
        owner = layout.cell(shapes.cell_index()).name
        polygon = shapes.shape().polygon.transformed(shapes.trans())
        if owner == top.name or owner.startswith("VIA"):
            router.insert(polygon)
        else:
            cells.insert(polygon)
        shapes.next()
    if router.is_empty() or cells.is_empty():
        print("via proximity: no router or no cell V1 cuts in", args.gds)
        return 1

    limit = int(round(args.distance_nm * 1e-3 / layout.dbu))
    pairs = router.separation_check(cells, limit, False, db.Metrics.Euclidian).count()
    print(f"via proximity: {router.count()} router V1 cuts, {cells.count()} cell V1 cuts")
    print(f"via proximity: {pairs} router cuts within {args.distance_nm:g} nm of a cell cut (allowed {args.allowed})")
    verdict = "PASS" if pairs <= args.allowed else "FAIL"
    print(verdict)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
