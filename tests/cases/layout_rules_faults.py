"""Write a small GDS that breaks each rule of tests/layout_rules once, beside
shapes that keep to them; tests/layout_rules/run.sh --case checks that every
planted fault is found and nothing else.

layout_rules_faults.py OUT.gds

Layers are the flow's ASAP7 GDS layers (M2 to M7 on 20/0 to 70/0, M1 on
19/0, pin shapes on datatype 251). All sizes are in nanometres; the database
unit is 0.25 nm, as in the flow's GDS.
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("FAULTS")
scale = 4  # database units a nanometre

pins = {"M7": layout.layer(70, 251)}
layers = {name: layout.layer(number, 0) for name, number in
          {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}.items()}


def box(layer, x0, y0, x1, y1):
    top.shapes(layers[layer]).insert(db.Box(x0 * scale, y0 * scale, x1 * scale, y1 * scale))


# the planted faults, one in a row 2 um high; each comment names the rule
# M7.W.3: a pin 64 nm wide and 400 nm tall
box("M7", 0, 0, 64, 400)
# M7.W.3: a wire 64 nm wide and 3 um long, longer than the flow deck's test reaches
box("M7", 1000, 0, 1064, 3000)
# M7.W.3: a pin 64 nm wide drawn on the pin datatype (251) alone
top.shapes(pins["M7"]).insert(db.Box(2000 * scale, 0, 2064 * scale, 400 * scale))
# M4.W.3: a horizontal wire 48 nm tall
box("M4", 0, 4000, 2000, 4048)
# M2.S.4: two 18 nm wires end to end, 26 nm apart (at least 31)
box("M2", 0, 6000, 500, 6018)
box("M2", 526, 6000, 1000, 6018)
# M2.S.2: the end of an 18 nm wire 22 nm from the side of a long one (at least 25)
box("M2", 0, 8000, 500, 8018)
box("M2", 522, 7800, 540, 8300)
# M3.S.3: two 30 nm wide vertical wires end to end, 26 nm apart (at least 27)
box("M3", 0, 10000, 30, 10500)
box("M3", 0, 10526, 30, 11000)

# shapes that keep to the rules, in the rows above
# M7 at one and three times its width
box("M7", 3000, 16000, 3032, 17000)
box("M7", 4000, 16000, 4096, 17000)
# M2 ends 31 nm apart, and an end 25 nm from a side
box("M2", 0, 18000, 500, 18018)
box("M2", 531, 18000, 1000, 18018)
box("M2", 0, 19000, 500, 19018)
box("M2", 525, 18800, 543, 19300)
# M5 and M4 at their minimum width, and M6 at three times it
box("M5", 3000, 18000, 3024, 18500)
box("M4", 4000, 18000, 5000, 18024)
box("M6", 4000, 20000, 5000, 20096)
# M1 holds a shape, so that no layer is missing
for name in ("M1",):
    box(name, 6000, 22000, 6100, 23000)

layout.write(sys.argv[1])
