#!/usr/bin/env python3
"""Nets whose routing differs between two DEFs of one design, and the DRC windows that their new wires cross."""

import argparse
import hashlib
import math
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("base", help="DEF of the base revision")
parser.add_argument("revision", help="DEF of the revision")
parser.add_argument("--window", type=float, default=10.0, help="window edge in um")
parser.add_argument("--list", required=True, help="windows crossed, one 'column row' per line")
arguments = parser.parse_args()


def nets(path):
    """Each net's text in the NETS section, by name."""
    units = None
    die = None
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    lines = []
                lines.append(stripped)
                if stripped.endswith(";") and name is not None:
                    yield units, die, name, lines
                    name = None
    if not inside:
        sys.exit(f"{path}: no NETS section")


# A net's routing is its text from the first routing keyword on, and its pins are the text before it.
ROUTING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s")


def digests(lines):
    text = "\n".join(lines)
    match = ROUTING.search(text)
    split = match.start() if match else len(text)
    return hashlib.sha256(text[:split].encode()).digest(), hashlib.sha256(text[split:].encode()).digest()


base = {}
for _, _, name, lines in nets(arguments.base):
    base[name] = digests(lines)

changed = {}
renamed = []
units = die = None
for units, die, name, lines in nets(arguments.revision):
    pins, routing = digests(lines)
    before = base.pop(name, None)
    if before is None or before[1] != routing:
        changed[name] = lines
    elif before[0] != pins:
        renamed.append(name)
removed = sorted(base)
if units is None or die is None:
    sys.exit(f"{arguments.revision}: no units or die area")

# The die is cut into equal windows, as many across as windows of the given edge need to cover it
columns = math.ceil((die[2] - die[0]) / (arguments.window * units))
rows = math.ceil((die[3] - die[1]) / (arguments.window * units))
step_x = (die[2] - die[0]) / columns
step_y = (die[3] - die[1]) / rows
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def window(x, y):
    return (min(columns - 1, int((x - die[0]) // step_x)), min(rows - 1, int((y - die[1]) // step_y)))


crossed = {}
for name, lines in changed.items():
    text = " ".join(lines)
    routed = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s|\bNEW\s", text)[1:]
    own = set()
    for segment in routed:
        points = []
        last = None
        for x, y in POINT.findall(segment.split(" RECT ")[0]):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        for first, second in zip(points, points[1:] or points):
            low = window(min(first[0], second[0]), min(first[1], second[1]))
            high = window(max(first[0], second[0]), max(first[1], second[1]))
            for column in range(low[0], high[0] + 1):
                for row in range(low[1], high[1] + 1):
                    own.add((column, row))
    for item in own:
        crossed.setdefault(item, set()).add(name)

with open(arguments.list, "w") as out:
    for column, row in sorted(crossed):
        out.write(f"{column} {row}\n")
print(f"nets whose routing differs: {len(changed)}; only in the base: {len(removed)}")
for name in sorted(changed):
    print(f"  {name}")
for name in removed:
    print(f"  {name} (base only)")
print(f"nets with the same routing whose pin list differs: {len(renamed)}")
for name in sorted(renamed):
    print(f"  {name}")
print(f"windows of {step_x / units:.3f} x {step_y / units:.3f} um ({columns} x {rows}) crossed by their wires: "
      f"{len(crossed)}")
for (column, row), names in sorted(crossed.items()):
    x = (die[0] + column * step_x) / units
    y = (die[1] + row * step_y) / units
    print(f"  {column:2d} {row:2d}  ({x:.0f}, {y:.0f})  {len(names)} nets")
