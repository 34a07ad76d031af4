#!/usr/bin/env python3
"""Hold buffers of a layout netlist by the path class and corner that they serve."""
import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("slow", help="hold endpoint report at SS (scripts/hold_endpoints.tcl)")
parser.add_argument("fast", help="hold endpoint report at FF")
args = parser.parse_args()

# Netlist
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
outputs = {"Y", "QN", "L", "H", "GCLK", "CON", "SN"}
cells = {}
driver = {}
loads = collections.defaultdict(list)
text = open(args.netlist).read()
for master, name, body in instance_pattern.findall(text):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    name = name.lstrip("\\")
    pins = {}
    for pin, nets in pin_pattern.findall(body):
        nets = [net.strip().lstrip("\\") for net in nets.strip("{}").split(",") if net.strip()]
        pins[pin] = nets
        for position, net in enumerate(nets):
            bit = f"{pin}[{len(nets) - 1 - position}]" if len(nets) > 1 else pin
            if pin in outputs or pin.startswith("rd_out"):
                driver[net] = (name, bit)
            else:
                loads[net].append((name, bit))
    cells[name] = (master, pins)
if not cells:
    raise SystemExit(f"no cells read from {args.netlist}")


def is_hold(name):
    return re.fullmatch(r"hold\d+", name) is not None


def is_buffer(name):
    return cells[name][0].startswith(("BUF", "HB")) and "A" in cells[name][1] and not name.startswith("spare_")


# Endpoint slacks
slacks = {}
for corner, path in (("SS", args.slow), ("FF", args.fast)):
    read = 0
    for line in open(path):
        match = re.match(r"^(\S+)/([\w\[\]]+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        if match:
            slacks.setdefault((match.group(1), match.group(2)), {})[corner] = float(match.group(5))
            read += 1
    if not read:
        raise SystemExit(f"no endpoint read from {path}")


def source_of(net):
    while True:
        if net not in driver:
            return "port"
        name, pin = driver[net]
        if is_buffer(name):
            net = cells[name][1]["A"][0]
            continue
        return cells[name][0]


def path_class(source, master, pin, name):
    if master.startswith("fakeram"):
        return "SRAM input"
    if master.startswith("SDF") and pin == "SI":
        return "scan link (QN to SI)"
    if master.startswith("ICG"):
        return "clock gate enable"
    if source == "port":
        return "input port to register"
    if re.search(r"u_crossing\.(copy|rdata)|hrdata_q|u_sync\.", name):
        return "clock domain crossing"
    if source.startswith("fakeram"):
        return "SRAM output to register"
    return "register to register"


# Each hold buffer goes to the endpoint behind it with the least slack, and to that endpoint's binding corner.
by_class = collections.Counter()
by_corner = collections.Counter()
table = collections.Counter()
for name, (master, pins) in cells.items():
    if not is_hold(name):
        continue
    # Forward through buffers and gates to the timed endpoints, at most six gates deep
    frontier = [(net, 0) for net in pins["Y"]]
    ends = []
    while frontier:
        net, depth = frontier.pop()
        for load, pin in loads.get(net, []):
            load_master = cells[load][0]
            if load_master.startswith(("SDF", "DFF", "fakeram", "ICG")) or "Y" not in cells[load][1]:
                ends.append((load, pin))
            elif depth < 6:
                frontier.extend((output, depth + (0 if is_buffer(load) else 1)) for output in cells[load][1]["Y"])
    source = source_of(pins["A"][0])
    timed = [(min(slacks[end].values()), end) for end in ends if end in slacks]
    if timed:
        end = min(timed)[1]
        corner = min(slacks[end], key=slacks[end].get)
    elif ends:
        end = ends[0]
        corner = "untimed"
    else:
        end = (name, "Y")
        corner = "no load"
    load_master = cells[end[0]][0] if end[0] in cells else ""
    kind = path_class(source, load_master, end[1], end[0])
    by_class[kind] += 1
    by_corner[corner] += 1
    table[(kind, corner)] += 1

total = sum(by_class.values())
corners = sorted(by_corner)
print(f"hold buffers {total}")
print(f"{'class':28s} {'count':>7s}  " + "  ".join(f"{corner:>8s}" for corner in corners))
for kind, count in by_class.most_common():
    print(f"{kind:28s} {count:7d}  " + "  ".join(f"{table[(kind, corner)]:8d}" for corner in corners))
