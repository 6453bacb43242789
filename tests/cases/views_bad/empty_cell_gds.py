# A block outline with the 18 register files and one more empty cell, spare_cell
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("nechako_vtc")
boundary = layout.layer(235, 0)
top.shapes(boundary).insert(pya.DBox(0, 0, 376.92, 78.84))
for name, count in (("fakeregfile_128x64", 14), ("fakeregfile_64x64", 4), ("spare_cell", 1)):
    cell = layout.create_cell(name)
    for index in range(count):
        top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(pya.DVector(20.0 * index, 10.0))))
layout.write(globals()["gds"])
