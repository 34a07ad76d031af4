#!/usr/bin/env python3
"""Windows of the die that the sign-off's DRC runs have drawn, from the window layouts they left."""

import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--windows", type=int, required=True, help="windows of the die in all, as the run notes them")
parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
arguments = parser.parse_args()

# Windows
# Each window layout keeps whole the shapes that cross its window, so long wires and the outline reach far
# beyond it. A window is known by the extent of its layers that stay within 30 um: the same window of the same
# GDS gives the same extent in every run, and two windows give two.
drawn = set()
for folder in arguments.runs:
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        sys.exit(f"{folder}: no window layouts")
    own = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
        boxes = [box for box in boxes if not box.empty() and box.width() <= 30 and box.height() <= 30]
        if not boxes:
            sys.exit(f"{path}: no layer lies within 30 um")
        left = min(box.left for box in boxes)
        bottom = min(box.bottom for box in boxes)
        right = max(box.right for box in boxes)
        top_edge = max(box.top for box in boxes)
        own.add((round(left, 3), round(bottom, 3), round(right, 3), round(top_edge, 3)))
    if len(own) != len(files):
        sys.exit(f"{folder}: {len(files)} window layouts fall on {len(own)} windows")
    print(f"{folder}: {len(own)} windows, {len(own - drawn)} not drawn before")
    drawn |= own
print(f"drawn in all: {len(drawn)} of {arguments.windows} windows")
