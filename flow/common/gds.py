"""GDS of a routed level: its DEF over the kit's LEF, with the cells' own layouts merged in."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells'")
parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

# The technology file names its LEF relative to the DEF's folder, so the LEF files are given
# here in full; without them the DEF's vias would be lost with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# cells from their own layouts
# The LEF shapes of each cell are dropped, and the cell's GDS fills it again by name. Vias
# that the DEF made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

faults = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.is_empty():
        faults.append(f"cell {cell.name} has no layout")
    if cell.parent_cells() == 0:
        faults.append(f"cell {cell.name} is not placed under {args.top}")
if faults:
    print("\n".join(faults))
    sys.exit(f"gds: {len(faults)} faults, nothing written")

# No time stamps, so that the same layout always gives the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(args.output, save_options)
print(f"gds: wrote {args.output}, {merged.cells()} cells")
