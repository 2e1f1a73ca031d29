# A bad input for the strict antenna check: one gate whose poly joins a 200 x 200 um Metal1 plate, with no
# diffusion on the net. Usage: $PYTHON_EXE tests/antenna/plate_gds.py OUT.gds (top cell "bad"); the check must fail.
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad")
def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.Box(int(x0*1000), int(y0*1000), int(x1*1000), int(y1*1000)))
# one transistor gate: Activ 1/0 crossed by GatPoly 5/0; poly extended to a contact pad
box(1, 0, 0, 2, 1)
box(5, 0.9, -0.5, 1.03, 2.0)
box(5, 0.7, 2.0, 1.23, 2.5)
box(6, 0.81, 2.09, 1.13, 2.41)
# a large Metal1 plate on that contact, with no diffusion on its net
box(8, 0.5, 1.9, 200.5, 201.9)
layout.write(sys.argv[1])
