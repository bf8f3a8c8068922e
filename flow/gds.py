# GDS merge

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="^$")
parser.add_argument("--out", required=True)
parser.add_argument("--picture")
args = parser.parse_args()

# Read the routed design with the platform's layer map
# The LEF files are given by absolute path, because the technology file
# names them relative to a folder that the DEF does not lie in.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: {args.def_file} has no cell {args.top}")
print(f"gds: read {args.def_file}, {top.child_instances()} instances in {args.top}")

# Empty the cells that came from LEF abstracts
masters = set()
for lef in args.lef:
    with open(lef) as file:
        masters.update(re.findall(r"^MACRO\s+(\S+)", file.read(), re.MULTILINE))
used = {cell.name for cell in layout.each_cell() if cell.name in masters}
for name in used:
    layout.cell(name).clear()
print(f"gds: {len(used)} cells of the design come from the libraries")

# Fill them from the cell layouts
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for gds in args.gds:
    layout.read(gds, merge)
    print(f"gds: merged {gds}")

# Drop library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.name != args.top:
        layout.delete_cell_rec(cell.cell_index())

# Stop on a placed cell that no layout filled
empty = sorted(name for name in used if layout.cell(name).is_empty())
allowed = [name for name in empty if re.match(args.allow_empty, name)]
missing = [name for name in empty if name not in allowed]
if allowed:
    print(f"gds: left empty, as allowed: {' '.join(allowed)}")
if missing:
    sys.exit(f"gds: no layout for {' '.join(missing)}")

# Write the merged layout
layout.write(args.out)
print(f"gds: wrote {args.out}, {layout.cells()} cells")

# Draw the signal layers of the top cell, with the macros as frames
# Only the routing of the top cell is drawn, so that M2 to M7 show where
# the wires run. The supply mesh on M8 and M9 would hide them.
if args.picture:
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-color", "#000000")
    view.set_config("cell-box-text-transform", "false")
    view.show_layout(layout, False)
    view.max_hier_levels = 1
    view.clear_layers()
    colours = {"M2": 0xa0c0ff, "M3": 0x40b060, "M4": 0xe09000, "M5": 0xd03030, "M6": 0x9050c0, "M7": 0x00a0a0}
    numbers = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
    for name, colour in colours.items():
        layer = lay.LayerPropertiesNode()
        layer.source = f"{numbers[name]}/0@1"
        layer.name = name
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 0
        view.insert_layer(view.end_layers(), layer)
    view.zoom_box(top.dbbox())
    view.save_image(args.picture, 1200, 306)
    print(f"gds: drew {args.picture}")
