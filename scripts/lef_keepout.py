#!/usr/bin/env python3
"""Fails an abstract whose obstructions on M1 to M4 reach into the keep-out."""

import argparse
import json
import re
import sys

LAYERS = ("M1", "M2", "M3", "M4")

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("plan")
arguments = parser.parse_args()

with open(arguments.plan) as handle:
    keepout = json.load(handle).get("keepout")
if not keepout or len(keepout) != 4:
    sys.exit(f"{arguments.plan}: no keep-out box")
keep_x0, keep_y0, keep_x1, keep_y1 = keepout

# Obstructions on M1 to M4
# A statement can run over several lines, so the file is read as tokens up to each semicolon. Any shape on
# these layers other than a plain RECT fails the check as unreadable, rather than pass unseen.
with open(arguments.lef) as handle:
    tokens = re.sub(r"#.*", "", handle.read()).split()

sections = 0
shapes = []
inside = False
layer = None
position = 0
while position < len(tokens):
    if not inside or tokens[position] == "END":
        inside = tokens[position] == "OBS"
        sections += inside
        layer = None
        position += 1
        continue
    try:
        end = tokens.index(";", position)
    except ValueError:
        sys.exit(f"{arguments.lef}: OBS statement without its semicolon")
    statement = tokens[position:end]
    position = end + 1
    if statement[:1] == ["LAYER"] and len(statement) > 1:
        layer = statement[1]
        continue
    if layer not in LAYERS:
        continue
    values = statement[3:] if statement[:2] == ["RECT", "MASK"] else statement[1:]
    try:
        box = [float(value) for value in values]
    except ValueError:
        box = []
    if statement[:1] != ["RECT"] or len(box) != 4:
        sys.exit(f"{arguments.lef}: can't read {layer} obstruction '{' '.join(statement)}'")
    shapes.append((layer, " ".join(values), min(box[0], box[2]), min(box[1], box[3]),
                   max(box[0], box[2]), max(box[1], box[3])))

if not sections:
    sys.exit(f"{arguments.lef}: no OBS section")
if not shapes:
    sys.exit(f"{arguments.lef}: no obstruction on M1 to M4")

# Overlap with the keep-out
covering = [(layer, text) for layer, text, x0, y0, x1, y1 in shapes
            if min(x1, keep_x1) > max(x0, keep_x0) and min(y1, keep_y1) > max(y0, keep_y0)]
for layer, text in covering:
    print(f"{arguments.lef}: {layer} RECT {text} covers the keep-out")
box_text = " ".join(f"{value:g}" for value in keepout)
if covering:
    print(f"abstract keep-out FAILED: {len(covering)} of {len(shapes)} obstructions on M1 to M4 "
          f"cover {box_text}")
    sys.exit(1)
print(f"abstract keep-out clear: {len(shapes)} obstructions on M1 to M4, none over {box_text}")
