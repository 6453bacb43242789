# Read-back of the hand-off GDS against the abstract's outline
import re
import sys

import pya

gds_file = globals()["gds"]
lef_file = globals()["lef"]
top_name = globals()["top"]
empty_allowed = re.compile(globals()["allow_empty"])
register_files = int(globals()["register_files"])

failures = []

with open(lef_file) as lef:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read(), re.M)
if size is None:
    sys.exit(f"no SIZE in {lef_file}")
width, height = float(size.group(1)), float(size.group(2))

layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    failures.append(f"top cells are {tops}, not only {top_name}")
top = layout.cell(top_name)
if top is None:
    sys.exit(f"VIEW CHECK FAIL gds: no cell {top_name}")

# Outline
box = top.dbbox()
if box.left < -1e-3 or box.bottom < -1e-3 or box.right > width + 1e-3 or box.top > height + 1e-3:
    failures.append(f"drawing {box} reaches outside the outline 0,0;{width},{height}")
if box.width() < 0.99 * width or box.height() < 0.99 * height:
    failures.append(f"drawing {box} covers less than 99% of the outline {width} x {height}")

# Empty cells and the register files
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() or cell.bbox().empty()]
unexpected = [name for name in empty if not empty_allowed.search(name)]
if unexpected:
    failures.append(f"{len(unexpected)} empty cells beyond the register files, first {unexpected[:5]}")
placed = 0
for instance in top.each_inst():
    if empty_allowed.search(instance.cell.name):
        placed += instance.size()
if placed != register_files:
    failures.append(f"{placed} register-file instances, not {register_files}")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print("VIEW CHECK FAIL gds")
    sys.exit(1)
print(f"ok   {top_name} {box.width():.3f} x {box.height():.3f} um in an outline of {width} x {height}, "
      f"{layout.cells()} cells, {placed} empty register-file instances")
print("VIEW CHECK PASS gds")
