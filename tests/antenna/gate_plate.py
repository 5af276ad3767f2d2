# one gate of 0.13 x 0.5 um whose field poly joins a square Metal2 plate of the given side (um), with
# or without an n diffusion diode on its Metal1, as inputs on which the antenna check must fail or pass
import sys

import klayout.db as db

path, side, diode = sys.argv[1], float(sys.argv[2]), sys.argv[3] == "diode"
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("stap_top")


def draw(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))


# Activ, GatPoly, Cont, Metal1, Via1 and Metal2 by their GDS numbers
draw(1, 0, 0, 1.0, 0.5)
draw(5, 0.45, -0.3, 0.58, 1.5)
draw(6, 0.42, 1.1, 0.58, 1.26)
draw(8, 0.3, 1.0, 0.7, 1.4)
draw(19, 0.4, 1.1, 0.6, 1.3)
draw(10, 0.0, 1.0, side, 1.0 + side)
if diode:
    draw(1, 3.0, 3.0 + side, 4.0, 4.0 + side)
    draw(6, 3.42, 3.42 + side, 3.58, 3.58 + side)
    draw(8, 3.3, 3.3 + side, 3.7, 3.7 + side)
    draw(8, 0.3, 1.0, 3.7, 1.4)
    draw(8, 3.3, 1.0, 3.7, 3.7 + side)
layout.write(path)
