# ----------------------------------------------------------------------------
# gds_merge.py
# Routed DEF and cell layouts into one GDS
# ----------------------------------------------------------------------------

import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", action="extend", required=True)
parser.add_argument("--gds", nargs="+", action="extend", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Cell layouts
cell_layouts = []
for path in args.gds:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# DEF reader settings
# LEF paths are given whole. Relative ones count from the DEF's folder, and a
# DEF read from elsewhere then loses its vias with only a warning.
config = db.LEFDEFReaderConfiguration()
config.map_file = os.path.abspath(args.map)
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.macro_layouts = cell_layouts
config.dbu = 0.001
config.produce_net_names = True
config.produce_inst_names = True
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_via_geometry = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = True
config.produce_lef_labels = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_fills = True

options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)

# Checks
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [args.top]:
    raise SystemExit(f"expected one top cell {args.top}, found {top_cells}")

# Only cells placed in the design must have a layout. The SRAM's own layout
# holds a few empty cells of its bit array.
top = layout.top_cell()
missing = set()
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_empty():
        missing.add(child.name)
if missing:
    raise SystemExit(f"cells without a layout: {' '.join(sorted(missing)[:20])}")

# No time stamps, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"wrote {args.out}: top {args.top}, {layout.cells()} cells")
