"""Writes a copy of a GDS with a small square added to the top cell on each given layer."""

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
box = db.Box(10000, 10000, 10400, 10400)
for spec in sys.argv[3:]:
    number, datatype = (int(part) for part in spec.split("/"))
    top.shapes(layout.layer(number, datatype)).insert(box)
layout.write(target)
