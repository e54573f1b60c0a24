# Writes a GDS in which one gate carries a Metal1 plate of about 770 times its area, and a
# diode joins the plate only through Metal2. The kit's antenna deck counts the diode and
# passes it; the strict deck, which counts a diode only from the metal that joins it, must
# report Ant.b_Metal1.
import sys

import pya

LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Via1": (19, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(sys.argv[2] if len(sys.argv) > 2 else "antenna_bad")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(*LAYERS[layer])).insert(pya.DBox(x0, y0, x1, y1))


# GATE
# 0.13 um of poly across 1 um of Activ, with a pad for its contact.
box("Activ", 0.0, 0.0, 1.0, 1.0)
box("GatPoly", 0.435, -0.3, 0.565, 1.5)
box("GatPoly", 0.3, 1.3, 0.7, 1.8)
box("Cont", 0.42, 1.47, 0.58, 1.63)

# PLATE
box("Metal1", 0.0, 1.3, 10.0, 11.3)
box("Via1", 5.0, 5.0, 5.19, 5.19)

# DIODE, JOINED ON METAL2
box("Metal2", 4.9, 4.9, 20.8, 5.3)
box("Metal2", 20.2, 0.2, 20.8, 5.3)
box("Via1", 20.405, 0.405, 20.595, 0.595)
box("Metal1", 20.2, 0.2, 20.8, 0.8)
box("Cont", 20.42, 0.42, 20.58, 0.58)
box("Activ", 20.0, 0.0, 21.0, 1.0)

layout.write(sys.argv[1])
