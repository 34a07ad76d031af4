#!/usr/bin/env python3
"""Plants one fault in a GDS in place, for the fault runs of the project's own checks."""
import sys

import klayout.db as db

fault, path = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(path)
top = layout.top_cells()[0]

if fault == "base-layer":
    # A box of active area (11/0) in the top cell, 2 um square, at the die's centre
    box = top.bbox()
    centre = box.center()
    half = int(1.0 / layout.dbu)
    top.shapes(layout.layer(11, 0)).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
else:
    sys.exit(f"unknown fault {fault}")

layout.write(path)
print(f"planted {fault} in {path}")
