"""Bad input for the strict antenna check: one gate under a large Metal1 plate.

Writes a GDS whose top cell antenna_fault holds a 0.13 x 1.0 um gate (GatPoly
over Activ), a contact on its poly and a 20 x 20 um Metal1 plate on the
contact, with no diffusion joined: a Metal1 ratio of about 3,000, against the
limit of 200. Layers are the kit's drawing layers (Activ 1/0, GatPoly 5/0,
Cont 6/0, Metal1 8/0).

Usage: python antenna_fault_gds.py OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_fault")


def box(layer, x0, y0, x1, y1):
    index = layout.layer(layer, 0)
    top.shapes(index).insert(db.DBox(x0, y0, x1, y1))


box(1, 0.0, 0.0, 1.0, 1.0)       # Activ
box(5, 0.435, -0.2, 0.565, 2.0)  # GatPoly across it, out to a contact landing
box(6, 0.41, 1.6, 0.59, 1.78)    # Cont on the poly landing
box(5, 0.3, 1.5, 0.7, 1.9)       # poly landing under the contact
box(8, -10.0, 1.4, 10.0, 21.4)   # Metal1 plate on the contact
layout.write(sys.argv[1])
