# Small GDS cases for the layout checks, run as klayout -b -r tests/layout_cases.py -rd out=DIR
import os

import pya

kit_cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
ACTIV = (1, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
TOPMETAL2 = (134, 0)


def box(cell, layer, left, bottom, right, top):
    index = cell.layout().layer(*layer)
    cell.shapes(index).insert(pya.DBox(left, bottom, right, top))


def write(layout, name):
    path = os.path.join(out, name + ".gds")
    layout.write(path)
    print("layout_cases: wrote %s" % path)


# Two TopMetal2 lines 10 um wide and 100 um long, 4 um (TM2.bR) or 6 um apart, as
# the rails of a core ring
for name, space in [("tm2_close", 4.0), ("tm2_apart", 6.0)]:
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    box(top, TOPMETAL2, 0, 0, 10, 100)
    box(top, TOPMETAL2, 10 + space, 0, 20 + space, 100)
    write(layout, name)


# An inverter of the kit whose input A carries a 50 x 50 um Metal1 plate, about
# 10,000 times its gate area. The kit's library is read at run time, and every cell
# but the inverter is dropped.
def inverter_with_plate(name):
    layout = pya.Layout()
    layout.read(kit_cells)
    inverter = layout.cell("sg13g2_inv_1")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != inverter.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    top = layout.create_cell(name)
    top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(10.0, 10.0)))
    box(top, METAL1, -52, -24, -2, 26)
    box(top, METAL1, -2, 11.58, 10.5, 11.79)
    return layout, top


def diode(cell, x, y):
    box(cell, ACTIV, x, y, x + 1, y + 1)
    box(cell, CONT, x + 0.42, y + 0.42, x + 0.58, y + 0.58)


# Plate alone, then with a diode under the plate on Metal1
layout, top = inverter_with_plate("antenna_plate")
write(layout, "antenna_plate")

layout, top = inverter_with_plate("antenna_diode")
diode(top, -20, 0)
write(layout, "antenna_diode")

# The diode reaches the plate only through Metal2, so the plate charges the gate
# while Metal1 alone is built. The kit's deck takes the diode on the whole net.
layout, top = inverter_with_plate("antenna_diode_metal2")
diode(top, -60, 0)
box(top, METAL1, -60.2, -0.2, -58.8, 1.2)
box(top, VIA1, -59.595, 0.405, -59.405, 0.595)
box(top, METAL2, -60, 0, -40, 1)
box(top, VIA1, -40.595, 0.405, -40.405, 0.595)
write(layout, "antenna_diode_metal2")
