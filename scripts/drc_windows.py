#!/usr/bin/env python3
"""Windows of the die that the sign-off's DRC runs have drawn, from the window layouts they left."""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--windows", type=int, required=True, help="windows of the die in all, as the run notes them")
parser.add_argument("--def", dest="def_file", help="the layout's DEF, to place each window on the grid")
parser.add_argument("--targets", help="windows that must be drawn, one 'column row' per line (needs --def)")
parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
arguments = parser.parse_args()
if arguments.targets and not arguments.def_file:
    sys.exit("--targets needs --def")

# Grid
# The die is cut into equal windows, as many across as 10 um windows need to cover it (40 x 27 = 1,080 here).
grid = None
if arguments.def_file:
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                die = [int(value) / units for value in re.findall(r"-?\d+", line)]
                break
    columns = math.ceil((die[2] - die[0]) / 10)
    rows = math.ceil((die[3] - die[1]) / 10)
    if columns * rows != arguments.windows:
        sys.exit(f"{columns} x {rows} windows of the die, not {arguments.windows}")
    grid = (die, (die[2] - die[0]) / columns, (die[3] - die[1]) / rows)

# Via layers V2 to V6: the supply grid puts vias across every window, and a via that crosses the window is kept
# whole, so their extent is the window's within about half a micron. Cells are no guide, since a window beside a
# macro keeps cells on one side only.
VIA_LAYERS = [(25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]

# Windows
# Each window layout keeps whole the shapes that cross its window, so long wires and the outline reach far
# beyond it. A window is known by the extent of its layers that stay within 30 um: the same window of the same
# GDS gives the same extent in every run, and two windows give two.
drawn = set()
placed = {}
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
        key = (round(left, 3), round(bottom, 3), round(right, 3), round(top_edge, 3))
        own.add(key)
        if grid:
            (die, width, height) = grid
            vias = [top.dbbox_per_layer(layout.find_layer(*item)) for item in VIA_LAYERS
                    if layout.find_layer(*item) is not None]
            vias = [box for box in vias if not box.empty() and box.width() <= width + 3 and box.height() <= height + 3]
            if not vias:
                sys.exit(f"{path}: no via layer within the window's extent")
            centre_x = (min(box.left for box in vias) + max(box.right for box in vias)) / 2
            centre_y = (min(box.bottom for box in vias) + max(box.top for box in vias)) / 2
            placed[key] = (int((centre_x - die[0]) // width), int((centre_y - die[1]) // height))
    if len(own) != len(files):
        sys.exit(f"{folder}: {len(files)} window layouts fall on {len(own)} windows")
    print(f"{folder}: {len(own)} windows, {len(own - drawn)} not drawn before")
    drawn |= own
print(f"drawn in all: {len(drawn)} of {arguments.windows} windows")

if grid:
    cells = {placed[key] for key in drawn}
    if len(cells) != len(drawn):
        sys.exit(f"{len(drawn)} windows fall on {len(cells)} places of the grid")
if arguments.targets:
    with open(arguments.targets) as handle:
        targets = [tuple(int(value) for value in line.split()) for line in handle if line.strip()]
    missing = [item for item in targets if item not in cells]
    print(f"target windows drawn: {len(targets) - len(missing)} of {len(targets)}")
    for column, row in missing:
        print(f"  not drawn: {column} {row}")
