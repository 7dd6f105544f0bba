"""A constructed layout for the strict antenna check (scripts/antenna_strict.py).

Two gates, each of 0.2 um2, each with 100 um2 of Metal1 on its poly, a ratio
of 500 against the limit of 200. Gate b has a diffusion joined to its plate on
Metal1, so it is protected. Gate a has one only with -rd protect_a=1, else it
must be the one violation.
  klayout -b -r tests/antenna_strict/case.py -rd output=case.gds [-rd protect_a=1]
"""
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0)}


def box(layer, x1, y1, x2, y2):
    index = layout.layer(*LAYERS[layer])
    top.shapes(index).insert(pya.DBox(x1, y1, x2, y2))


def gate(y, protected):
    box("Activ", 0, y, 2, y + 1)
    box("GatPoly", 0.9, y - 0.5, 1.1, y + 2.0)
    box("GatPoly", 0.7, y + 1.5, 1.3, y + 2.0)
    box("Cont", 0.92, y + 1.6, 1.08, y + 1.76)
    box("Metal1", 0.5, y + 1.5, 100.5, y + 2.5)
    if protected:
        box("Activ", 50, y + 2.8, 51, y + 3.8)
        box("Cont", 50.42, y + 3.22, 50.58, y + 3.38)
        box("Metal1", 50, y + 2.5, 51, y + 3.8)


gate(0, globals().get("protect_a", "0") == "1")
gate(10, True)
layout.write(output)
