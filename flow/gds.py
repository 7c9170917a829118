# ----------------------------------------------------------------------------
# gds.py : merge the routed DEF with the cell layouts
# ----------------------------------------------------------------------------

import os
import re
import sys
import xml.etree.ElementTree as tree

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file     = os.environ["DEF_FILE"]
gds_file     = os.environ["GDS_FILE"]
lef_files    = os.environ["LEF_FILES"].split()
cell_gds     = os.environ["CELL_GDS"].split()

# Layer map of the kit's LEF/DEF reader setup
technology = tree.parse(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
layer_map  = technology.find(".//lefdef/layer-map").text

options = pya.LoadLayoutOptions()
lefdef  = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.layer_map = pya.LayerMap.from_string(layer_map.replace("layer_map(", "").rstrip(")").replace("';'", "\n").strip("'"))
lefdef.produce_pins = True
lefdef.produce_labels = True
lefdef.macro_resolution_mode = 0
lefdef.macro_layout_files = [os.path.abspath(path) for path in cell_gds]
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds: expected one top cell, found {[cell.name for cell in top]}")

# Cells without a drawn layout keep their LEF abstract; only the SRAM macros
# may do so
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    sys.exit(f"gds: cells without layout: {empty[:20]}")

# A via that the reader could not resolve is dropped with a warning only, so
# every via that the DEF's wiring names must have come through
with open(def_file) as handle:
    used = set(re.findall(r"\)\s+(\w+)\s*(?:\n|;)", handle.read()))
layout_cells = {cell.name for cell in layout.each_cell()}
lost = sorted(name for name in used
              if name.upper().startswith("VIA") and f"VIA_{name}" not in layout_cells)
if lost:
    sys.exit(f"gds: vias of the DEF missing from the layout: {lost[:20]}")

layout.write(gds_file)
print(f"gds: {gds_file} top {top[0].name} cells {layout.cells()}")
