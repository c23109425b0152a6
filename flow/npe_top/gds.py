# npe_top GDS: the final DEF streamed with the layouts of the cells, the SRAMs and the tile
#
# klayout -b -r flow/npe_top/gds.py -rd def=DEF -rd out=GDS -rd lefs="..." -rd gds="..." \
#   -rd tech=LYT -rd blocks="npe_tile=TILE.gds" -rd allow_empty=REGEX

import re
import sys

import pya

names = globals()
def_file = names["def"]
out_file = names["out"]
lef_files = names["lefs"].split()
cell_gds = names["gds"].split()
blocks = dict(item.split("=", 1) for item in names.get("blocks", "").split())
allow_empty = re.compile(names.get("allow_empty", "") or "^$")

# DEF with every LEF given by its full path
# The technology's LEF list counts from the DEF's folder, so it is replaced here.
technology = pya.Technology()
technology.load(names["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The DEF reader leaves each LEF cell as an abstract; those get their drawn layouts below.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in cell_gds:
    layout.read(path)

# Each hardened block comes in from a layout of its own, so that its copies of the library cells
# stay apart from the top's.
for name, path in blocks.items():
    target = layout.cell(name)
    if target is None:
        print(f"error: the DEF has no cell {name}")
        sys.exit(1)
    block_layout = pya.Layout()
    block_layout.read(path)
    source = block_layout.cell(name)
    if source is None:
        print(f"error: {path} has no cell {name}")
        sys.exit(1)
    target.copy_tree(source)

# every cell that the top places must have a layout
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_instances() == 0 and not cell.name.startswith("VIA"):
        if allow_empty.match(cell.name):
            print(f"note: {cell.name} has no layout, as allowed")
        else:
            missing.append(cell.name)
if missing:
    print(f"error: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"wrote {out_file}")
