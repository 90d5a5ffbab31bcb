#!/usr/bin/env python3
"""Writes the GDS of signal_topmetal2.def, with stand-in cells for the kit's bond pad and pads."""

import sys

import klayout.db as db

TOPMETAL1, TOPVIA2, TOPMETAL2 = (126, 0), (133, 0), (134, 0)
TOPMETAL2_PIN, TOPMETAL2_TEXT = (134, 2), (134, 25)

layout = db.Layout()
layout.dbu = 0.001


def um(*values):
    return [round(value * 1000) for value in values]


def draw(cell, layer, *box):
    cell.shapes(layout.layer(*layer)).insert(db.Box(*um(*box)))


def place(cell, x, y):
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(*um(x, y)))))


top = layout.create_cell("signal_topmetal2")

# stand-ins for the kit's cells: a bond pad with its TopVia2 array, pad cells with their pad pin
bond_pad = layout.create_cell("bondpad_70x70")
for layer in (TOPMETAL1, TOPMETAL2):
    draw(bond_pad, layer, 0, 0, 70, 70)
for row in range(12):
    for column in range(12):
        draw(bond_pad, TOPVIA2, 5.19 + 5 * column, 5.19 + 5 * row, 6.09 + 5 * column, 6.09 + 5 * row)
for name in ("sg13g2_IOPadIn", "sg13g2_IOPadVdd"):
    pad = layout.create_cell(name)
    draw(pad, TOPMETAL2, 5, 0, 75, 3)
buffer = layout.create_cell("sg13g2_buf_1")
draw(buffer, (8, 0), 0, 0, 1.92, 3.78)

place(bond_pad, 70, 200)
place(layout.cell("sg13g2_IOPadIn"), 140, 195)
place(bond_pad, 70, 300)
place(layout.cell("sg13g2_IOPadVdd"), 140, 295)
place(buffer, 300, 300)

# VDD: port, stripe and a via array to its TopMetal1 stripe
for layer in (TOPMETAL2, TOPMETAL2_PIN):
    draw(top, layer, 70, 300, 140, 370)
top.shapes(layout.layer(*TOPMETAL2_TEXT)).insert(db.Text("VDD", db.Trans(db.Vector(*um(105, 335)))))
draw(top, TOPMETAL2, 247, 100, 253, 500)
draw(top, TOPMETAL1, 100, 397, 250, 403)
supply_via = layout.create_cell("VIA_via6_7_6000_6000")
draw(supply_via, TOPMETAL1, -1.93, -1.93, 1.93, 1.93)
draw(supply_via, TOPMETAL2, -1.98, -1.98, 1.98, 1.98)
for x in (-1.43, 0.53):
    for y in (-1.43, 0.53):
        draw(supply_via, TOPVIA2, x, y, x + 0.9, y + 0.9)
place(supply_via, 250, 400)

# signal port a on TopMetal2, as place_bondpad draws it
for layer in (TOPMETAL2, TOPMETAL2_PIN):
    draw(top, layer, 70, 200, 140, 270)
top.shapes(layout.layer(*TOPMETAL2_TEXT)).insert(db.Text("a", db.Trans(db.Vector(*um(105, 235)))))

# core_a: TopMetal1, a TopVia2 and a TopMetal2 wire
draw(top, TOPMETAL1, 199.18, 239.18, 300.82, 240.82)
signal_via = layout.create_cell("VIA_TopVia2EWNS")
draw(signal_via, TOPMETAL1, -0.95, -0.95, 0.95, 0.95)
draw(signal_via, TOPVIA2, -0.45, -0.45, 0.45, 0.45)
draw(signal_via, TOPMETAL2, -0.95, -0.95, 0.95, 0.95)
place(signal_via, 300, 240)
draw(top, TOPMETAL2, 299.18, 239.18, 300.82, 300.82)

layout.write(sys.argv[1])
