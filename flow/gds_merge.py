# ----------------------------------------------------------------------------
# gds_merge.py
# Routed DEF, cell layouts and Activ fill into one GDS
# ----------------------------------------------------------------------------

import argparse
import os
import re

import klayout.db as db

from active_fill import PR_BOUNDARY, fill_active

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", action="extend", required=True)
parser.add_argument("--gds", nargs="+", action="extend", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--active-fill", action="store_true")
parser.add_argument("--keep-out", nargs="+", default=[])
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

# Fill and outline
# The DEF's fill comes in a cell of its own, and goes into the top cell,
# where the decks expect extra shapes. The outline on prBoundary makes the
# density rules count the die itself and not its bounding box, which at the
# top holds the notch.
fill_cell = layout.cell(f"{args.top}_DEF_FILL")
if fill_cell is not None:
    top.copy_shapes(fill_cell)
    layout.delete_cell(fill_cell.cell_index())

with open(args.def_file) as def_file:
    header = def_file.read(200000)
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", header).group(1))
corners = re.search(r"DIEAREA\s+(.*?);", header, re.S).group(1)
points = [db.Point(round(int(x) / units / layout.dbu), round(int(y) / units / layout.dbu))
          for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", corners)]
outline = db.Polygon(db.Box(*points)) if len(points) == 2 else db.Polygon(points)
top.shapes(layout.layer(*PR_BOUNDARY)).insert(outline)

if args.active_fill:
    area = fill_active(layout, top, args.keep_out)
    print(f"Activ fill: {area:.0f} um2")

# No time stamps, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"wrote {args.out}: top {args.top}, {layout.cells()} cells")
