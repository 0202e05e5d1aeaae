#!/usr/bin/env python3
"""Writes the layout that moved_pin.lef is checked against, with in_valid moved and a stray M9 shape."""

import sys

import klayout.db as db

if len(sys.argv) != 2:
    print("usage: moved_pin_gds.py OUT.gds")
    sys.exit(2)

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("eqs_top")


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)


def pin(name, layer, x0, y0, x1, y1):
    shape = top.shapes(layout.layer(layer, 251)).insert(box(x0, y0, x1, y1))
    shape.set_property(1, name)
    top.shapes(layout.layer(layer, 0)).insert(box(x0, y0, x1, y1))
    centre = box(x0, y0, x1, y1).center()
    top.shapes(layout.layer(layer, 2)).insert(db.Text(name, centre.x, centre.y))


top.shapes(layout.layer(235, 0)).insert(box(0, 0, 20, 20))
pin("in_valid", 40, 0, 10.096, 0.084, 10.12)
pin("thru_in[0]", 50, 9.988, 0, 10.012, 0.084)
pin("VDD", 90, 4.2, 2.151, 5.8, 17.849)
top.shapes(layout.layer(90, 0)).insert(box(9.6, 2.151, 11.2, 17.849))
layout.write(sys.argv[1])
