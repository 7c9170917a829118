# ----------------------------------------------------------------------------
# cell_lefs.py : cell abstracts with keep-outs around their own V1 cuts
# ----------------------------------------------------------------------------

# The rule deck wants 23 nm between the corners of two V1 cuts under M2 end
# caps, and the technology LEF gives the router only its 18 nm cut spacing.
# Every V1 cut drawn inside a cell, in a pin or not, is copied into the
# cell's obstructions grown by the difference, so that the router keeps its
# own V1 cuts that far away. The copies are written to the build folder for
# the layout stages only; the GDS, the views and sign-off read the kit's
# files.

import re
import sys
from pathlib import Path

GROW_UM = 0.005


def grow(rect):
    x0, y0, x1, y1 = (float(value) for value in rect)
    return (x0 - GROW_UM, y0 - GROW_UM, x1 + GROW_UM, y1 + GROW_UM)


def rewrite(text):
    out = []
    macro = None
    cuts = []
    layer = None
    in_obs = False
    obs_done = False
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro, cuts, layer, in_obs, obs_done = words[1], [], None, False, False
        elif macro and words[:1] == ["LAYER"]:
            layer = words[1]
            if in_obs and layer == "V1":
                continue
        elif macro and words[:1] == ["RECT"] and layer == "V1":
            cuts.append(words[1:5])
            if in_obs:
                continue
        elif macro and words == ["OBS"]:
            in_obs = True
        elif macro and in_obs and words == ["END"]:
            if cuts:
                out.append(keepouts(cuts))
            in_obs, obs_done = False, True
        elif macro and words == ["END", macro]:
            if cuts and not obs_done:
                out.append("  OBS")
                out.append(keepouts(cuts))
                out.append("  END")
            macro = None
        out.append(line)
    return "\n".join(out) + "\n"


def keepouts(cuts):
    lines = ["    LAYER V1 ;"]
    for cut in cuts:
        lines.append("      RECT %.4f %.4f %.4f %.4f ;" % grow(cut))
    return "\n".join(lines)


def main():
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    for source in sys.argv[2:]:
        text = Path(source).read_text()
        target = out_dir / Path(source).name
        target.write_text(rewrite(text))
        count = len(re.findall(r"^MACRO ", text, re.M))
        print(f"cell lef: {target} with V1 keep-outs in {count} cells")


if __name__ == "__main__":
    main()
