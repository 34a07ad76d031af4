#!/usr/bin/env python3
"""Nets of the base layout that carry the terms of A1's patch, found by function, and the spares near them."""

import argparse
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402
from eco_cones import Logic, Netlist, kind, read_lef_directions, read_liberty_functions, register_key  # noqa: E402

STATUS = 0x10C >> 2
SOLVE = 0x114 >> 2
READBACK_AREA = (0x130 >> 2, 0x134 >> 2, 0x138 >> 2)
ROWS = eco_cones.WIDTH
FULL = (1 << ROWS) - 1

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True, help="netlist of the base layout")
parser.add_argument("--def", dest="def_file", required=True, help="the base layout")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

directions = read_lef_directions(arguments.lef)
functions = read_liberty_functions(arguments.liberty)
netlist = Netlist(arguments.netlist, directions)
logic = Logic(netlist, directions, functions, {})

# Registers by their RTL name, and the pin that the layout takes from each
registers = {}
for name, (master, pins) in netlist.cells.items():
    if kind(master) == "register":
        outputs = [pin for pin in pins if directions[master].get(pin) == "OUTPUT"]
        registers[register_key(name)] = (name, outputs)


def register_leaf(key):
    if key not in registers:
        sys.exit(f"a1_terms: no register {key} in the base layout")
    name, outputs = registers[key]
    if outputs != ["QN"]:
        sys.exit(f"a1_terms: register {key} gives {outputs}, not QN alone")
    return ("register", key, "QN")


# Rows
# Every leaf gets random rows, but the address copies and the AHB address mostly hold the decoded addresses
# and their one-bit neighbours, so that the decodes are not rare and a wrong bit shows in many rows.
generator = random.Random(0xA1)
values = {}


def draw_address(width, centres):
    rows = [0] * width
    for row in range(ROWS):
        pick = generator.random()
        if pick < 0.5:
            value = generator.choice(centres)
        elif pick < 0.8:
            value = generator.choice(centres) ^ (1 << generator.randrange(width))
        else:
            value = generator.getrandbits(width)
        for bit in range(width):
            if value >> bit & 1:
                rows[bit] |= 1 << row
    return rows


def set_register(key, rows):
    leaf = register_leaf(key)
    eco_cones.PATTERN_CACHE[repr(leaf)] = ~rows & FULL
    values[key] = rows


def set_port(name, rows):
    eco_cones.PATTERN_CACHE[repr(("port", name))] = rows
    values[name] = rows


def random_rows(density=0.5):
    rows = 0
    for row in range(ROWS):
        if generator.random() < density:
            rows |= 1 << row
    return rows


address = draw_address(10, [STATUS, SOLVE] + list(READBACK_AREA))
for bit in range(10):
    set_register(f"u_ahb.u_crossing.copy_address_q[{bit}]", address[bit])
for key in ("u_ahb.u_crossing.copy_write_q", "u_ahb.u_crossing.pending_q", "u_ahb.u_crossing.u_req_sync.second_q",
            "u_regs.readback_pending_q", "u_ahb.u_crossing.copy_wdata_q[3]", "u_ahb.u_crossing.copy_wdata_q[4]",
            "u_core_reset_sync.late_n", "u_ahb.hreadyout_q"):
    set_register(key, random_rows(0.7))
for bit in range(5):
    set_register(f"u_solver.state[{bit}]", random_rows(0.25))
haddr = draw_address(10, [0, 1])
for bit in range(10):
    set_port(f"ahb_haddr[{bit + 2}]", haddr[bit])
for port in ("ahb_hsel", "ahb_hready", "ahb_htrans[1]", "ahb_hwrite", "scan_mode", "rst_n"):
    set_port(port, random_rows(0.75 if port != "scan_mode" else 0.2))


def equal(rows, value, width):
    out = FULL
    for bit in range(width):
        out &= rows[bit] if value >> bit & 1 else ~rows[bit] & FULL
    return out


v = values
busy = 0
for bit in range(5):
    busy |= v[f"u_solver.state[{bit}]"]
area = 0
for item in READBACK_AREA:
    area |= equal(address, item, 10)
access = v["u_ahb.u_crossing.pending_q"] & v["u_ahb.u_crossing.u_req_sync.second_q"] \
    & ~(v["u_regs.readback_pending_q"] & area) & FULL
write_strobe = access & v["u_ahb.u_crossing.copy_write_q"]
status_select = equal(address, STATUS, 10)
solve_select = equal(address, SOLVE, 10)
solve_write = write_strobe & solve_select
status_write = write_strobe & status_select
core_reset_n = (v["scan_mode"] & v["rst_n"]) | (~v["scan_mode"] & v["u_core_reset_sync.late_n"] & FULL)
transfer = v["ahb_hsel"] & v["ahb_hready"] & v["ahb_htrans[1]"]
local_read = v["u_ahb.hreadyout_q"] & transfer & ~v["ahb_hwrite"] & ~(haddr[6] | haddr[7] | haddr[8] | haddr[9]) \
    & FULL
id_select = equal(haddr, 0, 10)
# Address decodes shared by STATUS and SOLVE: 0x40 to 0x47, and the low bits of each
upper = equal(address[3:], 0x40 >> 3, 7)

targets = [
    ("write strobe", write_strobe),
    ("access", access),
    ("SOLVE write", solve_write),
    ("SOLVE begin (SOLVE write, solver idle)", solve_write & ~busy & FULL),
    ("SOLVE write while solver busy (set)", solve_write & busy),
    ("STATUS write", status_write),
    ("STATUS write with wdata[4] (clear)", status_write & v["u_ahb.u_crossing.copy_wdata_q[4]"]),
    ("STATUS write with wdata[3]", status_write & v["u_ahb.u_crossing.copy_wdata_q[3]"]),
    ("solver busy", busy),
    ("core reset (active low)", core_reset_n),
    ("STATUS address", status_select),
    ("SOLVE address", solve_select),
    ("address 0x40 to 0x47", upper),
    ("address[2:0] = 3", equal(address[:3], 3, 3)),
    ("address[2:0] = 5", equal(address[:3], 5, 3)),
    ("write strobe, address 0x40 to 0x47", write_strobe & upper),
    ("copy_wdata_q[4]", v["u_ahb.u_crossing.copy_wdata_q[4]"]),
    ("ID address", id_select),
    ("local read", local_read),
    ("local read of ID", local_read & id_select),
    ("transfer", transfer),
]

# Places
places = {}
reading = False
with open(arguments.def_file) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            reading = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if reading:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)


def place_of(net):
    driver = netlist.driver.get(net)
    if driver is None or driver[0] == "port":
        return None
    return places.get(driver[0])


# Every net of the layout
matches = defaultdict(list)
by_value = {}
for index, (title, rows) in enumerate(targets):
    by_value.setdefault(rows, []).append((index, False))
    by_value.setdefault(~rows & FULL, []).append((index, True))
for net in sorted(netlist.nets()):
    if net not in netlist.driver:
        continue
    logic.evaluate(net)
    for index, inverted in by_value.get(logic.value[net] & FULL, []):
        matches[index].append((net, inverted))

spares = defaultdict(list)
for name, (master, _) in netlist.cells.items():
    match = re.match(r"^spare_([a-z0-9]+)_([a-z0-9]+)_\d+$", name)
    if match:
        spares[match.group(1)].append((name, master))

with open(arguments.report, "w") as out:
    out.write(f"# {ROWS} rows; a net listed with ! carries the complement\n")
    for index, (title, rows) in enumerate(targets):
        found = matches.get(index, [])
        ones = rows.bit_count()
        out.write(f"\n{title}  ({ones} of {ROWS} rows at 1): {len(found)} nets\n")
        for net, inverted in found[:40]:
            driver = netlist.driver[net]
            master = netlist.cells[driver[0]][0] if driver[0] != "port" else "port"
            place = place_of(net)
            where = f"({place[0]:.1f}, {place[1]:.1f})" if place else ""
            loads = len(netlist.loads.get(net, []))
            out.write(f"  {'!' if inverted else ' '}{net:28s} {driver[0]}/{driver[1]} {master} {where} loads {loads}\n")
    out.write("\nSpare islands\n")
    for island, cells in sorted(spares.items()):
        xs = [places[name][0] for name, _ in cells if name in places]
        ys = [places[name][1] for name, _ in cells if name in places]
        kinds = defaultdict(int)
        for name, master in cells:
            kinds[eco_cones.family(master)] += 1
        stock = " ".join(f"{family} {count}" for family, count in sorted(kinds.items()))
        out.write(f"  {island:10s} ({sum(xs) / len(xs):.1f}, {sum(ys) / len(ys):.1f})  {stock}\n")
print(open(arguments.report).read())
