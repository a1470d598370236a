"""Writes the bad input of the strict antenna check: one sg13g2_inv_1 whose
input pin is joined, through a Via1, to a Metal2 wire 600 um long with no
driver and no diode, so that its antenna ratio is far over the limit.

Run as: klayout -b -r scripts/antenna_bad_case.py -rd cells=KIT_CELL_GDS -rd out=FILE
"""
import pya

layout = pya.Layout()
layout.read(cells)  # noqa: F821 (given by -rd)
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    raise SystemExit("sg13g2_inv_1 is not in " + cells)  # noqa: F821
top = layout.create_cell("antenna_bad")
top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans()))

dbu = layout.dbu
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)


def box(x0, y0, x1, y1):
    return pya.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))


# Input pin A of sg13g2_inv_1 is the Metal1 rectangle 0.31..0.625 x 1.52..1.85.
top.shapes(metal1).insert(box(0.31, 1.52, 0.625, 1.85))
top.shapes(via1).insert(box(0.3725, 1.59, 0.5625, 1.78))
top.shapes(metal2).insert(box(0.31, 1.52, 0.625, 1.85))
top.shapes(metal2).insert(box(0.3675, 1.52, 0.5675, 601.52))

# Only the bad case's own cell and the inverter are written.
options = pya.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(out, options)  # noqa: F821
