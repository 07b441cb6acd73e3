"""Planted layouts for the strict antenna check's fault test

Writes three small GDS files into the folder given, each with one NMOS gate
(0.13 um2 of GatPoly over Activ) whose poly is joined by a contact to
40 um2 of Metal1, a ratio of 308 against the limit of 200:
  bare      no diode: the check must mark the gate;
  diode_m1  a 1 um2 diode joined to the Metal1 wire through a contact and
            Metal1: the check must pass;
  diode_m2  the same diode joined to the wire only through Via1 and Metal2:
            the check must mark the gate on Metal1, since the diode
            discharges nothing while Metal1 alone is made.
usage: antenna_gds_cases.py OUT_DIR
"""
import os
import sys

import klayout.db as db


def box(cell, layer, x0, y0, x1, y1):
    cell.shapes(layer).insert(db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))


def main(out):
    os.makedirs(out, exist_ok=True)
    for name in ["bare", "diode_m1", "diode_m2"]:
        layout = db.Layout()
        layout.dbu = 0.001
        activ, poly, cont = layout.layer(1, 0), layout.layer(5, 0), layout.layer(6, 0)
        metal1, via1, metal2 = layout.layer(8, 0), layout.layer(19, 0), layout.layer(10, 0)
        cell = layout.create_cell(name)
        # transistor, poly pad with its contact, and the long Metal1 wire
        box(cell, activ, 0, 0, 2, 1)
        box(cell, poly, 0.9, -0.3, 1.03, 1.3)
        box(cell, poly, 0.72, 1.3, 1.22, 1.8)
        box(cell, cont, 0.89, 1.47, 1.05, 1.63)
        box(cell, metal1, 0.72, 1.3, 1.22, 81.3)
        if name != "bare":
            # the diode: 1 um2 of n+ Activ with a contact
            box(cell, activ, 3, 10, 4, 11)
            box(cell, cont, 3.42, 10.42, 3.58, 10.58)
        if name == "diode_m1":
            box(cell, metal1, 1.22, 10.2, 3.8, 10.8)
        if name == "diode_m2":
            box(cell, metal1, 3.2, 10.2, 3.8, 10.8)
            box(cell, via1, 3.405, 10.405, 3.595, 10.595)
            box(cell, via1, 0.875, 10.405, 1.065, 10.595)
            box(cell, metal2, 0.7, 10.2, 3.8, 10.8)
        layout.write(os.path.join(out, name + ".gds"))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
