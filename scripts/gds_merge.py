# Routed DEF to GDS, with the cells' layouts merged in from the kit's GDS
import re
import sys

import pya

design_def = globals()["def"]
out_gds = globals()["gds"]
top_name = globals()["top"]
lef_files = globals()["lefs"].split()
cell_gds_files = globals()["cell_gds"].split()
allow_empty = re.compile(globals().get("allow_empty", "^$"))

# LEF paths are given in full, since the technology file would look for them beside the DEF.
technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(design_def, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {design_def}")

# Cell views from LEF give way to the kit's layouts. Vias made by the DEF reader stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds_files:
    layout.read(path)

# Only the design's own tree goes out, without the unused cells of the libraries.
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

empty = sorted(
    cell.name
    for cell in merged.each_cell()
    if cell.cell_index() != merged_top.cell_index() and cell.is_empty()
)
missing = [name for name in empty if not allow_empty.match(name)]
for name in empty:
    print(f"empty cell {name}" + ("" if name in missing else " (allowed)"))
if missing:
    sys.exit(f"{len(missing)} cells have no layout")

merged.write(out_gds)
print(f"wrote {out_gds}: {sum(1 for _ in merged.each_cell())} cells")
