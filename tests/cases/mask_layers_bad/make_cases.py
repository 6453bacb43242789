# Small GDS files for the mask layer check, written to the folder given as out
# Run from the repository root: klayout -b -r tests/cases/mask_layers_bad/make_cases.py -rd out=DIR -rd lyp=LAYERS.lyp
import os
import re
import xml.etree.ElementTree as ElementTree

import pya

out = globals()["out"]
os.makedirs(out, exist_ok=True)

# Layer numbers from the kit
numbers = {}
for properties in ElementTree.parse(globals()["lyp"]).iter("properties"):
    match = re.match(r"^\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+drawing", properties.findtext("name") or "")
    if match:
        numbers[match.group(3)] = (int(match.group(1)), int(match.group(2)))


def build(routing_shift, m1_shift):
    layout = pya.Layout()
    layout.dbu = 0.00025

    def layer(name):
        return layout.layer(*numbers[name])

    # An inverter-sized cell with the base layers, placed eight times
    cell = layout.create_cell("base_cell")
    for name, box in (("fin", (0.0, 0.05, 0.216, 0.07)), ("Gate", (0.09, 0.0, 0.11, 0.27)),
                      ("Active", (0.02, 0.04, 0.2, 0.23)), ("LISD", (0.03, 0.06, 0.05, 0.2)),
                      ("V0", (0.03, 0.12, 0.05, 0.14)), ("M1", (0.02, 0.1, 0.06, 0.17)),
                      ("BOUNDARY", (0.0, 0.0, 0.216, 0.27))):
        cell.shapes(layer(name)).insert(pya.DBox(*box))
    top = layout.create_cell("mask_case")
    top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(), pya.DVector(0.216, 0), pya.DVector(0, 0.27), 4, 2))

    # An M1 strap of the top cell, and a route on M2 reached through V1
    top.shapes(layer("M1")).insert(pya.DBox(0.0 + m1_shift, 0.6, 0.864 + m1_shift, 0.618))
    top.shapes(layer("M2")).insert(pya.DBox(0.02, 0.1 + routing_shift, 0.7, 0.118 + routing_shift))
    top.shapes(layer("V1")).insert(pya.DBox(0.03, 0.1 + routing_shift, 0.048, 0.118 + routing_shift))
    return layout


build(0.0, 0.0).write(os.path.join(out, "base.gds"))
# A metal-only change: the M2 route and its via moved one track
build(0.036, 0.0).write(os.path.join(out, "good.gds"))
# The same change, with the M1 strap also moved by 18 nm
build(0.036, 0.018).write(os.path.join(out, "bad_m1.gds"))
print(f"wrote base.gds, good.gds and bad_m1.gds in {out}")
