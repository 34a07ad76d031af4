#!/usr/bin/env python3
"""GDS layers on which a revision differs from its base, and whether any of them is a base layer."""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("base", help="GDS of the base revision")
parser.add_argument("revision", help="GDS of the revision")
parser.add_argument("--layer-names", required=True, help="the platform's layer properties (.lyp)")
arguments = parser.parse_args()

# Layer names
names = {}
with open(arguments.layer_names) as handle:
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", handle.read()):
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
if not names:
    sys.exit(f"{arguments.layer_names}: no layer names")


def name_of(key):
    return names.get(key, f"{key[0]}/{key[1]} (unnamed)")


def routing_layer(key):
    return re.match(r"^[MV][0-9]\b", name_of(key)) is not None and not name_of(key).startswith("V0")


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


base, base_top = read(arguments.base)
revision, revision_top = read(arguments.revision)
if base_top.name != revision_top.name:
    sys.exit(f"top cells differ: {base_top.name} and {revision_top.name}")


def layer_keys(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


base_layers = layer_keys(base)
revision_layers = layer_keys(revision)
differ = {}


def note(key, reason):
    differ.setdefault(key, []).append(reason)


def cell_layers(layout, cell):
    keys = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


# Instances of the top cell: cells, vias and macros, each with its place and orientation
def placements(layout, top):
    found = Counter()
    for instance in top.each_inst():
        found[(layout.cell(instance.cell_index).name, str(instance.dcplx_trans), instance.is_regular_array(),
               str(instance.a), str(instance.b), instance.na, instance.nb)] += 1
    return found


base_places = placements(base, base_top)
revision_places = placements(revision, revision_top)
changed_cells = Counter()
for key in set(base_places) | set(revision_places):
    count = abs(base_places[key] - revision_places[key])
    if count:
        changed_cells[key[0]] += count
for cell_name, count in sorted(changed_cells.items()):
    layout = revision if revision.has_cell(cell_name) else base
    for key in cell_layers(layout, layout.cell(cell_name)):
        note(key, f"{count} placements of {cell_name}")

# Shapes of the top cell, and of every cell defined in both
for key in sorted(set(base_layers) | set(revision_layers)):
    first = db.Region(base_top.shapes(base_layers[key])) if key in base_layers else db.Region()
    second = db.Region(revision_top.shapes(revision_layers[key])) if key in revision_layers else db.Region()
    difference = first ^ second
    if not difference.is_empty():
        note(key, f"{difference.count()} top-cell shapes, {difference.area() / 1e6:.3f} um2")
    texts_first = sorted(str(shape.text) for shape in base_top.shapes(base_layers[key]).each(db.Shapes.STexts)) \
        if key in base_layers else []
    texts_second = sorted(str(shape.text) for shape in revision_top.shapes(revision_layers[key]).each(db.Shapes.STexts)) \
        if key in revision_layers else []
    if texts_first != texts_second:
        note(key, "top-cell labels")

for cell in base.each_cell():
    if cell.cell_index() == base_top.cell_index():
        continue
    if not revision.has_cell(cell.name):
        continue
    other = revision.cell(cell.name)
    for key in set(base_layers) | set(revision_layers):
        first = db.Region(cell.shapes(base_layers[key])) if key in base_layers else db.Region()
        second = db.Region(other.shapes(revision_layers[key])) if key in revision_layers else db.Region()
        if not (first ^ second).is_empty():
            note(key, f"cell {cell.name}")

# Mask list
base_changes = [key for key in differ if not routing_layer(key)]
for key in sorted(differ):
    kind = "metal or via" if routing_layer(key) else "BASE"
    print(f"{name_of(key):28s} {key[0]:3d}/{key[1]:<3d} {kind:12s} {'; '.join(differ[key][:3])}")
masks = sorted({name_of(key).split()[0] for key in differ})
print(f"layers that differ: {len(differ)}; masks: {' '.join(masks) if masks else 'none'}")
if base_changes:
    print("BASE LAYERS DIFFER: " + ", ".join(name_of(key) for key in sorted(base_changes)))
    sys.exit(1)
print("BASE LAYERS UNCHANGED")
