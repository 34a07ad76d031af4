"""Picture of the floorplan: macros by kind, standard cells by unit, and the keep-out."""

import json
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

if len(sys.argv) < 5:
    sys.exit("usage: floorplan_units.py LAYOUT.def PLAN.json PICTURE.png LEF...")
def_file, plan_file, picture = sys.argv[1:4]
plan = json.load(open(plan_file))

# Units, legend labels and colours
# Units are drawn in this order, the smaller ones last and on top, so that they show where units mix.
ENGINES = "g_engine[0..3]: four engines"
UNITS = [
    ("g_engine[0]", ENGINES, 0xF58231),
    ("g_engine[1]", ENGINES, 0xF58231),
    ("g_engine[2]", ENGINES, 0xF58231),
    ("g_engine[3]", ENGINES, 0xF58231),
    ("u_xbar", "u_xbar: grant, crossbar, aligners", 0xE6194B),
    ("u_winbuf", "u_winbuf: window buffers, DMA", 0x3CB44B),
    ("u_stats", "u_stats: picture statistics", 0x4363D8),
    ("u_solver", "u_solver: weight solver", 0x911EB4),
    ("u_dispatch", "u_dispatch: candidate dispatch", 0x42D4F4),
    ("u_ahb", "u_ahb, u_regs: AHB, registers", 0xF032E6),
]
UNIT_OF_PREFIX = {prefix: index for index, (prefix, _, _) in enumerate(UNITS)}
UNIT_OF_PREFIX["u_regs"] = UNIT_OF_PREFIX["u_ahb"]
NO_UNIT = ("no unit: scan, clock tree, ports", 0x9A9A9A)
MACROS = {
    "fakeram_256x128": ("fakeram_256x128: window banks", 0xC9D6EA),
    "fakeram7_64x256": ("fakeram7_64x256: CTU buffer", 0xEAD9B8),
    "fakeram_256x64": ("fakeram_256x64: statistics", 0xE3D3EC),
}
KEEPOUT = ("keep-out, 25 x 25 um", 0xB00000)

# Cell sizes and classes
sizes, classes = {}, {}
for lef in sys.argv[4:]:
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(lef).read(), re.M | re.S):
        width, height = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups()
        sizes[name] = (float(width), float(height))
        classes[name] = re.search(r"CLASS\s+([^;]*);", body).group(1).split()

# Components
text = open(def_file).read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
names, masters, places = [], [], []
for name, master, x, y, orientation in re.findall(
        r"^    - (\S+) (\S+) [^(\n]*\( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
    names.append(name)
    masters.append(master)
    places.append((int(x), int(y), orientation))
index_of = {name: cell for cell, name in enumerate(names)}

# Signal nets
# Scan pins follow the stitching order, not the function, so they cast no vote.
nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
del text
pin_cells, pin_nets = [], []
net_count = 0
for pins, use in re.findall(r"^    - \S+([^+;]*)(?:\+ USE (\w+))?", nets, re.M):
    if use != "CLOCK":
        for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins):
            if cell != "PIN" and pin not in ("SI", "SE"):
                pin_cells.append(index_of[cell])
                pin_nets.append(net_count)
        net_count += 1
del nets

# Seeds: cells named after a unit, and cells that belong to none
FREE, NONE = -1, len(UNITS)
labels = numpy.full(len(names), FREE)
drawn = numpy.zeros(len(names), bool)
for cell, (name, master) in enumerate(zip(names, masters)):
    kind = classes[master]
    if kind[-1] in ("SPACER", "WELLTAP"):
        labels[cell] = NONE
        continue
    drawn[cell] = True
    prefix = re.match(r"[^./]*", name).group(0).replace("\\", "")
    if prefix in UNIT_OF_PREFIX:
        labels[cell] = UNIT_OF_PREFIX[prefix]
    elif not re.match(r"_\d+_$|(rebuffer|hold|remap|load_slew)\d+$", name) or kind[-1].startswith("TIE"):
        labels[cell] = NONE
seeded = labels != FREE

# An unnamed cell takes the unit that most cells on its nets have, a net weighing 1 / (pins - 1), until stable
# A tie keeps the label, and a labelled cell may change in a random half of the passes only, or two buffers
# between units swap their labels from pass to pass.
pin_cells, pin_nets = numpy.array(pin_cells), numpy.array(pin_nets)
pins_per_net = numpy.bincount(pin_nets, minlength=net_count)
unnamed = numpy.flatnonzero(~seeded)
listener_of = numpy.full(len(names), -1)
listener_of[unnamed] = numpy.arange(len(unnamed))
listening = listener_of[pin_cells] >= 0
listeners, listener_nets = listener_of[pin_cells[listening]], pin_nets[listening]
listener_weight = 1.0 / numpy.maximum(pins_per_net[listener_nets] - 1, 1)
chance = numpy.random.default_rng(1)
for passes in range(1, 101):
    pin_labels = labels[pin_cells]
    voting = (pin_labels != FREE) & (pin_labels != NONE)
    tally = numpy.bincount(pin_nets[voting] * NONE + pin_labels[voting], minlength=net_count * NONE)
    received = tally.reshape(net_count, NONE)[listener_nets].astype(float)
    own = labels[unnamed][listeners]
    speaking = own != FREE
    received[speaking, own[speaking]] -= 1.0
    received *= listener_weight[:, None]
    votes = numpy.zeros((len(unnamed), NONE))
    for unit in range(NONE):
        votes[:, unit] = numpy.bincount(listeners, received[:, unit], len(unnamed))
    heard = votes.max(axis=1) > 0
    current = labels[unnamed]
    votes[current != FREE, current[current != FREE]] += 1e-9
    chosen = numpy.where(heard, votes.argmax(axis=1), FREE)
    changing = chosen != current
    if not changing.any():
        break
    changing &= (current == FREE) | (chance.random(len(unnamed)) < 0.5)
    labels[unnamed[changing]] = chosen[changing]
labels[labels == FREE] = NONE

macro = numpy.isin(numpy.array(masters), list(MACROS))
logic = drawn & ~macro
print(f"floorplan_units: {passes} passes, {(labels[logic] < NONE).sum()} of {logic.sum()} cells in a unit, "
      f"{(labels[logic & ~seeded] < NONE).sum()} of {(logic & ~seeded).sum()} unnamed ones by their nets")

# Layout to draw
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("floorplan")
view = lay.LayoutView()
settings = {"background-color": "#ffffff", "grid-visible": "false", "text-font": "0", "default-font-size": "2",
            "text-color": "#000000"}
for key, value in settings.items():
    view.set_config(key, value)
view.show_layout(layout, False)


def layer(color, frame=None, pattern=0, width=1):
    index = layout.layer(layout.layers(), 0)
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color, properties.frame_color = color, color if frame is None else frame
    properties.dither_pattern, properties.width = pattern, width
    view.insert_layer(view.end_layers(), properties)
    return top.shapes(index)


def darker(color):
    return sum(int(((color >> shift) & 0xFF) * 0.6) << shift for shift in (0, 8, 16))


# Layers from the bottom up
# Texts take the text colour, and their layer is white, so that the dot at each text's origin is hidden.
macro_layers = {master: layer(color, darker(color)) for master, (_, color) in MACROS.items()}
no_unit_layer = layer(NO_UNIT[1])
unit_layers = {color: layer(color) for _, _, color in UNITS}
cell_layers = [unit_layers[color] for _, _, color in UNITS] + [no_unit_layer]
keepout = layer(KEEPOUT[1], pattern=5, width=2)
outline = layer(0x000000, pattern=1)
legend_text = layer(0xFFFFFF)

# Cells and macros
for cell in numpy.flatnonzero(drawn):
    x, y, orientation = places[cell]
    width, height = (round(size * dbu) for size in sizes[masters[cell]])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    shapes = macro_layers[masters[cell]] if macro[cell] else cell_layers[labels[cell]]
    shapes.insert(db.Box(x, y, x + width, y + height))

die = [round(value * dbu) for value in plan["die"]]
outline.insert(db.Box(*die))
keepout.insert(db.Box(*[round(value * dbu) for value in plan["keepout"]]))

# Legend under the die, in two columns
unit_entries = {label: unit_layers[color] for _, label, color in UNITS}
entries = list(unit_entries.items())
entries.append((NO_UNIT[0], no_unit_layer))
entries += [(label, macro_layers[master]) for master, (label, _) in MACROS.items()]
entries.append((KEEPOUT[0], keepout))
step, swatch = round(9 * dbu), round(6 * dbu)
rows = (len(entries) + 1) // 2
for number, (caption, shapes) in enumerate(entries):
    x = die[0] + (number // rows) * (die[2] - die[0]) // 2
    y = die[1] - (number % rows + 1) * step - round(2 * dbu)
    shapes.insert(db.Box(x, y, x + swatch, y + swatch))
    label = db.Text(caption, db.Trans(x + swatch + swatch // 2, y + swatch // 2))
    label.valign = db.VAlign.VAlignCenter
    legend_text.insert(label)

# Picture
width, margin = 800, 3
area = db.DBox(plan["die"][0] - margin, plan["die"][1] - (rows + 1) * step / dbu - margin,
               plan["die"][2] + margin, plan["die"][3] + margin)
view.max_hier()
view.save_image_with_options(picture, width, round(width * area.height() / area.width()), 0, 1, 0, area, False)
