#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist and writes each chain's length and polarity for the shift test."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
PASS_CELLS = ("BUF", "HB")
INVERTING_CELLS = ("INV", "CKINV")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
arguments = parser.parse_args()

# Instances
# A statement is "CELL NAME (.PIN(NET), ...);" with names escaped by a backslash up to the next blank.
name = r"(?:\\\S+\s|[\w$]+)"
statement = re.compile(rf"^\s*(\w+)\s+({name})\s*\((\s*\..*?)\);", re.M | re.S)
connection = re.compile(rf"\.(\w+)\s*\(\s*((?:\\\S+\s)|[\w$\[\]]*)\s*\)")
text = open(arguments.netlist).read()
cells = {}
pins = {}
loads = defaultdict(list)
drivers = {}
for found in statement.finditer(text):
    cell, instance = found[1], found[2].strip()
    cells[instance] = cell
    pins[instance] = {pin: net.strip() for pin, net in connection.findall(found[3])}
    for pin, net in pins[instance].items():
        if pin in ("Y", "QN", "Q"):
            drivers[net] = instance
        else:
            loads[net].append((instance, pin))
if not cells:
    sys.exit(f"{arguments.netlist}: no instances read")

scan_flops = {instance for instance, cell in cells.items() if cell.startswith("SDF")}
if not scan_flops:
    sys.exit("scan chains FAILED: the netlist has no scan flops, so the chains are not stitched")


def output_net(instance):
    for pin in ("Y", "QN", "Q"):
        if pin in pins[instance]:
            return pins[instance][pin]
    return None


def source(net):
    """The port or cell output that drives a net, through buffers."""
    while net in drivers and cells[drivers[net]].startswith(PASS_CELLS):
        net = pins[drivers[net]]["A"]
    return net


def next_links(net):
    """The scan inputs, scan output gates and ports that a chain net reaches through buffers and inverters."""
    found, frontier, seen = [], [(net, 0)], set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inversions))
        for instance, pin in loads[net]:
            cell = cells[instance]
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", instance, inversions))
            elif cell.startswith("AND2") and source(pins[instance].get("B")) == "scan_mode" and pin == "A":
                frontier.append((output_net(instance), inversions))
            elif cell.startswith(PASS_CELLS) and pin == "A":
                frontier.append((output_net(instance), inversions))
            elif cell.startswith(INVERTING_CELLS) and pin == "A":
                frontier.append((output_net(instance), inversions + 1))
    return found


# Chains
# Each scan flop holds its bit inverted on QN, so a chain of n flops with m inverters between them
# delivers the bit inverted when n + m is odd.
problems = []
visited = set()
rows = []
for chain in range(CHAINS):
    net, length, inversions = f"scan_in[{chain}]", 0, 0
    while True:
        links = next_links(net)
        if len(links) != 1:
            problems.append(f"chain {chain} after {length} flops: {len(links)} next links from {net}")
            break
        kind, target, inverted = links[0]
        inversions += inverted
        if kind == "port":
            if target != f"scan_out[{chain}]":
                problems.append(f"chain {chain} ends at {target}")
            break
        if target in visited:
            problems.append(f"chain {chain} comes back to {target}")
            break
        visited.add(target)
        length += 1
        inversions += 1
        net = pins[target]["QN"]
    if length == 0:
        problems.append(f"chain {chain} is not stitched")
    rows.append((chain, length, inversions % 2))
    print(f"chain {chain:2d}: {length:5d} flops, {'inverting' if inversions % 2 else 'upright'}")

missing = sorted(scan_flops - visited)
if missing:
    problems.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
if problems:
    for problem in problems:
        print(f"     {problem}")
    sys.exit("scan chains FAILED")

with open(arguments.chains, "w") as listing:
    for chain, length, inverting in rows:
        listing.write(f"{chain} {length} {inverting}\n")
print(f"{len(visited)} scan flops on {CHAINS} chains")
