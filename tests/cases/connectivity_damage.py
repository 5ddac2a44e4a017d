# BAD INPUT FOR THE CONNECTIVITY CHECK
# Writes a copy of a level's GDS with one upright M2 bar, 2 um long, drawn in the top cell
# across the middle of the first horizontal M2 wire of 5 um or more that the top cell holds,
# which shorts that wire to the M2 wires of its neighbouring tracks. The check must fail on it.
# Usage: GDS=... TOP=... OUT=... $PYTHON_EXE tests/cases/connectivity_damage.py
import os
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.read(os.environ["GDS"])
top = layout.cell(os.environ["TOP"])
m2 = layout.find_layer(20, 0)
wire = None
for shape in top.shapes(m2).each():
    box = shape.bbox()
    if box.width() * layout.dbu >= 5.0 and box.height() < box.width():
        wire = box
        break
if wire is None:
    print("no horizontal M2 wire of 5 um in the top cell")
    sys.exit(1)
centre = wire.center()
half_width = round(0.009 / layout.dbu)
half_length = round(1.0 / layout.dbu)
bar = kdb.Box(centre.x - half_width, centre.y - half_length, centre.x + half_width, centre.y + half_length)
top.shapes(m2).insert(bar)
layout.write(os.environ["OUT"])
print(f"damaged copy written: M2 bar {bar} across the wire {wire} in {os.environ['TOP']}")
