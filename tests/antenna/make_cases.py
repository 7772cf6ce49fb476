"""make_cases.py: a small GDS of three inverters whose input wires break or
keep the antenna rule, the bad input of the antenna check (tests/antenna).

    klayout -b -r tests/antenna/make_cases.py -rd out=FILE.gds

Cells come from the kit's standard-cell GDS at run time. Each inverter's
input A (gate area 0.2418 um2 in the kit's LEF view) carries a Metal2 wire of
0.2 x 400 um (80 um2, a ratio of about 330):
  bare  (y = 0 um):  no diode; the check must flag it.
  high  (y = 20 um): a diode joined to the wire by Metal3 only; a deck that
                     counts the diode from any metal passes it, the check must
                     flag it on Metal2.
  diode (y = 40 um): a diode joined by Metal2 beside the pin; the check must
                     pass it.
"""
import os
import sys

import klayout.db as kdb  # noqa: F401  (run inside klayout, where pya is the same module)

pdk = os.environ.get("PDK_ROOT")
if not pdk:
    sys.exit("make_cases: PDK_ROOT is not set")
cells_gds = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
if not os.path.isfile(cells_gds):
    sys.exit(f"make_cases: no {cells_gds}")
out = globals().get("out")
if not out:
    sys.exit("make_cases: give -rd out=FILE.gds")

layout = kdb.Layout()
layout.read(cells_gds)
layout.dbu = 0.001
top = layout.create_cell("aqm")
inv = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
if inv is None or diode is None:
    sys.exit("make_cases: sg13g2_inv_1 or sg13g2_antennanp missing from the kit's GDS")

M1, V1, M2, V2, M3 = (layout.layer(n, 0) for n in (8, 19, 10, 29, 30))


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))


def via1(x, y):
    box(V1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(M1, x - 0.15, y - 0.15, x + 0.15, y + 0.15)
    box(M2, x - 0.15, y - 0.15, x + 0.15, y + 0.15)


def via2(x, y):
    box(V2, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(M2, x - 0.15, y - 0.15, x + 0.15, y + 0.15)
    box(M3, x - 0.15, y - 0.15, x + 0.15, y + 0.15)


# Pin A of sg13g2_inv_1: Metal1 0.31 1.52 0.625 1.85; pin A of the diode:
# Metal1 0.38 1.13 0.63 2.68 (kit LEF views)
A_X, A_Y = 0.4675, 1.685
D_X, D_Y = 0.505, 1.9
LENGTH = 400.0

for name, y0 in (("bare", 0.0), ("high", 20.0), ("diode", 40.0)):
    top.insert(kdb.DCellInstArray(inv.cell_index(), kdb.DTrans(0.0, y0)))
    via1(A_X, y0 + A_Y)
    # The long wire, east of the cell
    box(M2, A_X - 0.1, y0 + A_Y - 0.1, A_X + LENGTH, y0 + A_Y + 0.1)
    if name == "high":
        # Diode 10 um west of the inverter, joined to the wire's west end by
        # Metal3
        dx = -10.0
        top.insert(kdb.DCellInstArray(diode.cell_index(), kdb.DTrans(dx, y0)))
        via1(dx + D_X, y0 + D_Y)
        via2(dx + D_X, y0 + D_Y)
        via2(A_X - 0.0, y0 + A_Y)
        box(M3, dx + D_X - 0.1, y0 + D_Y - 0.1, A_X + 0.1, y0 + D_Y + 0.1)
        box(M3, A_X - 0.1, y0 + A_Y - 0.1, A_X + 0.1, y0 + D_Y + 0.1)
    elif name == "diode":
        # Diode beside the inverter to the west, joined by Metal2
        dx = -2.0
        top.insert(kdb.DCellInstArray(diode.cell_index(), kdb.DTrans(dx, y0)))
        via1(dx + D_X, y0 + D_Y)
        box(M2, dx + D_X - 0.1, y0 + D_Y - 0.1, A_X + 0.1, y0 + D_Y + 0.1)
        box(M2, A_X - 0.1, y0 + A_Y - 0.1, A_X + 0.1, y0 + D_Y + 0.1)

# Keep only the cells that the top uses
for cell in list(layout.each_cell()):
    pass
layout.cleanup()
keep = {top.cell_index(), inv.cell_index(), diode.cell_index()}
keep |= set(top.called_cells())
for index in [c.cell_index() for c in layout.each_cell() if c.cell_index() not in keep]:
    if layout.is_valid_cell_index(index):
        layout.delete_cell(index)
layout.write(out)
print(f"make_cases: wrote {out}")
