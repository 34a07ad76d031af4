"""Frozen outline, macro places and pin plan of the wpe level."""

import json
import math
import os
import re
import sys

from openroad import Design, Tech

env = os.environ
out_dir = sys.argv[1] if len(sys.argv) > 1 else env["FLOORPLAN_PLAN"]
os.makedirs(out_dir, exist_ok=True)

# Frozen die, width and height in um (see Frozen outline below)
FROZEN_DIE = (395.28, 263.52)

# Design
tech = Tech()
for lef in [env["TECH_LEF"]] + env["SC_LEF"].split() + env["ADDITIONAL_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(env["SYNTH_NETLIST"])
design.link(env["DESIGN_NAME"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def fail(message):
    sys.exit(f"floorplan: {message}")


# Macros by data-flow role
# The RTL's instance names say what each SRAM holds; the match ignores the escaping of brackets.
windows, ctu, stats = {}, {}, {}
standard_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if not master.isBlock():
        standard_area += area
        continue
    macro_area += area
    name = inst.getName().replace("\\", "")
    kind = master.getName()
    if kind == "fakeram_256x128" and (found := re.search(r"g_l([01])\[(\d+)\]\.u_bank", name)):
        windows[(int(found[1]), int(found[2]))] = inst
    elif kind == "fakeram7_64x256" and (found := re.search(r"g_ctu\[(\d+)\]", name)):
        ctu[int(found[1])] = inst
    elif kind == "fakeram_256x64" and (found := re.search(r"g_slot\[(\d+)\]\.g_mem\[(\d+)\]", name)):
        stats[(int(found[1]), int(found[2]))] = inst
    else:
        fail(f"macro {name} ({kind}) has no place in the plan")

if sorted(windows) != [(row, bank) for row in (0, 1) for bank in range(8)]:
    fail(f"expected window banks L0 and L1 0..7, found {sorted(windows)}")
if sorted(ctu) != list(range(8)):
    fail(f"expected CTU macros 0..7, found {sorted(ctu)}")
if sorted(stats) != [(slot, mem) for slot in range(4) for mem in range(3)]:
    fail(f"expected stats macros of slots 0..3, memories 0..2, found {sorted(stats)}")


def size(inst):
    master = inst.getMaster()
    return um(master.getWidth()), um(master.getHeight())


window_width, window_height = size(windows[(0, 0)])
ctu_width, ctu_height = size(ctu[0])
stats_width, stats_height = size(stats[(0, 0)])

# Outline
# Cells, taps and macros fill CORE_UTILIZATION of the core, and the die around it is OUTLINE_ASPECT_RATIO
# wide. Taps come every TAPCELL_DISTANCE in each row, plus two end caps, so their area follows from the
# outline and takes a few rounds to settle.
row_height = 0.27
tap_width = 0.108
utilization = float(env["CORE_UTILIZATION"]) / 100
ratio = float(env["OUTLINE_ASPECT_RATIO"])
margin = float(env["CORE_MARGIN"])
if env.get("CORE_CELL_AREA"):
    standard_area = float(env["CORE_CELL_AREA"])
tap_area = 0.0
for _ in range(3):
    core_area = (standard_area + macro_area + tap_area) / utilization
    stretch = 2 * margin * (ratio - 1)
    height = (-stretch + math.sqrt(stretch**2 + 4 * ratio * core_area)) / (2 * ratio)
    width = core_area / height
    tap_area = (height / row_height) * (width / float(env["TAPCELL_DISTANCE"]) + 2) * tap_width * row_height

# Track and row grid
# The margin, the macro corners and the die's size sit on 0.432 um in x (sites and M5 tracks) and 2.16 um in
# y (rows and M4 tracks), so the macros' M4 pins and straps line up with the tracks in every orientation.
grid_x, grid_y = 0.432, 2.16


def snap(value, step):
    return round(round(value / step) * step, 4)


# The die's height is a whole number of 4.32 um steps, so that 1.5 times it stays on the x grid.
derived_height = snap(height + 2 * margin, 2 * grid_y)
derived_width = snap(ratio * derived_height, grid_x)

# Frozen outline
# At RTL freeze the outline was derived as above from the frozen RTL's netlist (cells, taps and macros at 55 %
# of the core, 1.5:1, a 2.16 um margin): die 395.28 x 263.52 um, core 390.96 x 259.20 um. It is fixed here, so
# a later netlist of the same RTL keeps it; the derivation still runs and its result is printed beside it.
die_width, die_height = FROZEN_DIE
width = round(die_width - 2 * margin, 4)
height = round(die_height - 2 * margin, 4)
tap_area = (height / row_height) * (width / float(env["TAPCELL_DISTANCE"]) + 2) * tap_width * row_height
if (derived_width, derived_height) != (die_width, die_height):
    print(f"floorplan: note: this netlist alone would give a die of {derived_width:.2f} x {derived_height:.2f} um; "
          f"the frozen {die_width:.2f} x {die_height:.2f} um stands")

# Macro plan, west to east
# Every SRAM has its pins on one vertical edge. Pairs are mirrored so that their pin edges face a 14 um
# pin channel, and their backs stand 2 um apart, inside the rows' halo.
channel = 14.0
back_gap = 2.0
edge_margin = 10.0
pair_width = 2 * window_width + channel
ctu_block_width = 2 * ctu_width + channel
windows_width = 4 * pair_width + 3 * back_gap
stats_block_width = 3 * stats_width + 2 * channel
west_strip = width - (ctu_block_width + back_gap + windows_width + back_gap + stats_block_width)
central_channel = height - 2 * window_height - 2 * edge_margin
ctu_block_height = 4 * ctu_height + 3 * back_gap
stats_block_height = 4 * stats_height + 3 * back_gap
keepout = float(env["KEEPOUT_SIZE"])
keepout_clearance = 10.0

if west_strip < 20.0:
    fail(f"core {width:.1f} um wide leaves a west strip of {west_strip:.1f} um, under 20")
if central_channel < 60.0:
    fail(f"core {height:.1f} um tall leaves a central channel of {central_channel:.1f} um, under 60")
if edge_margin + stats_block_height > height - keepout - keepout_clearance:
    fail("the stats block reaches within 10 um of the keep-out")

places = []


def place(inst, x, y, orientation):
    places.append((inst, snap(margin + x, grid_x), snap(margin + y, grid_y), orientation))


# CTU block
# Buffer 0 is the west column (pins east), buffer 1 the east column (pins west). The upper two macros read
# out at their foot and the lower two are flipped to read out at their head, so all face the central channel.
ctu_x = west_strip
ctu_y = (height - ctu_block_height) / 2
for index, inst in ctu.items():
    buffer, row = divmod(index, 4)
    y = ctu_y + (3 - row) * (ctu_height + back_gap)
    upper = row < 2
    if buffer == 0:
        place(inst, ctu_x, y, "MY" if upper else "R180")
    else:
        place(inst, ctu_x + ctu_width + channel, y, "R0" if upper else "MX")

# Window rows
# L0 lies above the central channel and L1 below it, bank b of both lists at the same x, so an engine finds
# its two runs one above the other. Banks 2p and 2p+1 share pair p's pin channel. L1 is flipped to bring its
# read data pins (the lower half of the pin edge) next to the channel.
windows_x = ctu_x + ctu_block_width + back_gap
for (row, bank), inst in windows.items():
    pair, side = divmod(bank, 2)
    x = windows_x + pair * (pair_width + back_gap) + side * (window_width + channel)
    if row == 0:
        y = edge_margin + window_height + central_channel
        orientation = "MY" if side == 0 else "R0"
    else:
        y = edge_margin
        orientation = "R180" if side == 0 else "MX"
    place(inst, x, y, orientation)

# Stats block
# Columns by memory (even regions, odd regions, histogram) and rows by picture slot, slot 0 at the foot.
# The first column faces the second across one channel; the third faces the second's back across another.
stats_x = width - stats_block_width
for (slot, memory), inst in stats.items():
    y = edge_margin + slot * (stats_height + back_gap)
    x = stats_x + memory * (stats_width + channel)
    place(inst, x, y, "MY" if memory == 0 else "R0")

with open(os.path.join(out_dir, "macros.tcl"), "w") as tcl:
    for inst, x, y, orientation in places:
        tcl.write(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x} {y}}} -orientation {orientation}\n")

# Pin plan
# West: candidates above, results below. South: window fill under the window rows and CTU, picture samples
# under the stats block, clk and rst_n at the centre. North: scan west of the centre, hclk and hresetn east of
# it, then the AHB-Lite bus, all ending 10 um short of the keep-out.
ports = {term.getName() for term in block.getBTerms()}


def group(prefix):
    return sorted((port for port in ports if port.startswith(prefix)), key=bus_order)


def bus_order(port):
    found = re.match(r"(.*)\[(\d+)\]$", port)
    return (found[1], int(found[2])) if found else (port, -1)


centre = die_width / 2
pin_clearance = keepout + keepout_clearance
regions = {
    "cand_": f"left:{die_height / 2 + 5:.2f}-{die_height - 10:.2f}",
    "res_": f"left:10.00-{die_height / 2 - 5:.2f}",
    "win_": f"bottom:{margin + west_strip:.2f}-{centre - 10:.2f}",
    "pic_": f"bottom:{margin + stats_x - 20:.2f}-{die_width - 10:.2f}",
    "scan_": f"top:{centre - 100:.2f}-{centre - 10:.2f}",
    "ahb_": f"top:{centre + 20:.2f}-{die_width - pin_clearance:.2f}",
}
fixed = {
    "clk": ("bottom", centre - 2),
    "rst_n": ("bottom", centre + 2),
    "hclk": ("top", centre + 6),
    "hresetn": ("top", centre + 10),
}
placed = set(fixed)


def pins_of_def(path):
    """Layer, centre, size in um and status (placed or fixed) of each signal port's pin in a DEF."""
    with open(path) as handle:
        text = handle.read()
    unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    start = text.index("\nPINS ")
    section = text[start:text.index("END PINS", start)]
    found = {}
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);", section, re.M | re.S):
        # Supply pins are the grid's, which the floorplan builds again
        if re.search(r"\+ USE (POWER|GROUND)\b", entry[2]):
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry[2])
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", entry[2])
        if not shape or not place:
            fail(f"{path}: pin {entry[1]} has no single shape placed north")
        x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
        centre = ((int(place[2]) + (x1 + x2) / 2) / unit, (int(place[3]) + (y1 + y2) / 2) / unit)
        found[entry[1].replace("\\", "")] = (shape[1], centre, ((x2 - x1) / unit, (y2 - y1) / unit),
                                               place[1] == "PLACED")
    return found


# A layout of the same ports that must keep another's pins (B0 made by the whole flow keeps A0's) takes each
# pin's layer, centre and size from that layout's DEF, in place of the plan.
if env.get("PIN_PLACES_DEF"):
    copied = pins_of_def(env["PIN_PLACES_DEF"])
    if set(copied) != ports:
        fail(f"{env['PIN_PLACES_DEF']} has other ports: {sorted(set(copied) ^ ports)}")
    with open(os.path.join(out_dir, "pins.tcl"), "w") as tcl:
        for port, (layer, (x, y), (pin_width, pin_height), movable) in sorted(copied.items()):
            tcl.write(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                      f"-pin_size {{{pin_width:.3f} {pin_height:.3f}}}{' -placed_status' if movable else ''}\n")
    placed = set(copied)
else:
    with open(os.path.join(out_dir, "pins.tcl"), "w") as tcl:
        for port, (edge, x) in fixed.items():
            y = 0 if edge == "bottom" else die_height
            tcl.write(f"place_pin -pin_name {port} -layer {env['IO_PLACER_V']} -location {{{snap(x, 0.048)} {y}}} "
                      f"-force_to_die_boundary\n")
        for prefix, region in regions.items():
            members = group(prefix)
            placed.update(members)
            tcl.write(f"set_io_pin_constraint -region {region} -group -order -pin_names {{{' '.join(members)}}}\n")
        tcl.write(f"place_pins -hor_layers {env['IO_PLACER_H']} -ver_layers {env['IO_PLACER_V']} "
                  f"-exclude top:{die_width - pin_clearance:.2f}-{die_width:.2f} "
                  f"-exclude right:{die_height - pin_clearance:.2f}-{die_height:.2f}\n")
if ports - placed:
    fail(f"ports without a place in the plan: {sorted(ports - placed)}")

# Outline and the figures that the check reads back
plan = {
    "die": [0, 0, round(die_width, 3), round(die_height, 3)],
    "core": [margin, margin, round(margin + width, 3), round(margin + height, 3)],
    "keepout": [round(die_width - keepout, 3), round(die_height - keepout, 3), round(die_width, 3), round(die_height, 3)],
    "standard_area_um2": round(standard_area, 1),
    "macro_area_um2": round(macro_area, 1),
    "tap_area_um2": round(tap_area, 1),
    "utilization_pct": round(100 * (standard_area + macro_area + tap_area) / (width * height), 2),
    "derived_die": [0, 0, derived_width, derived_height],
    "west_strip_um": round(west_strip, 2),
    "central_channel_um": round(central_channel, 2),
}
with open(os.path.join(out_dir, "plan.json"), "w") as handle:
    json.dump(plan, handle, indent=1)
with open(os.path.join(out_dir, "outline.tcl"), "w") as tcl:
    tcl.write(f"set die_area {{{' '.join(str(v) for v in plan['die'])}}}\n")
    tcl.write(f"set core_area {{{' '.join(str(v) for v in plan['core'])}}}\n")
    tcl.write(f"set keepout {{{' '.join(str(v) for v in plan['keepout'])}}}\n")
print(f"floorplan: core {width:.2f} x {height:.2f} um, utilization {plan['utilization_pct']} %, "
      f"west strip {west_strip:.1f} um, central channel {central_channel:.1f} um")
