"""Copies the pin shapes of a sky130 GDS onto drawn metal: pin_shapes.py IN.gds OUT.gds"""

import sys

import klayout.db as db

# met1 to met5: pin datatype 16, drawing datatype 20
METALS = (68, 69, 70, 71, 72)
PIN = 16
DRAWING = 20

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

copied = 0
for metal in METALS:
    pins = layout.find_layer(metal, PIN)
    if pins is None:
        continue
    shapes = db.Region(top.shapes(pins))
    drawn = layout.layer(metal, DRAWING)
    top.shapes(drawn).insert(shapes)
    copied += shapes.count()

layout.write(target)
print(f"Pin shapes: {copied} copied to datatype {DRAWING} in {top.name}")
