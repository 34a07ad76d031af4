"""Holds a layout of the wpe level and the flow's settings to the floorplan and scan targets."""

import json
import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

# Targets
OUTLINE_RATIO = 1.5
START_UTILIZATION = 55.0
MOST_UTILIZATION = 70.0
KEEPOUT = 25.0
KEEPOUT_CLEARANCE = 10.0

env = os.environ
arguments = [word for word in sys.argv[1:] if not word.startswith("--")]
if len(arguments) != 2:
    sys.exit("usage: openroad -python check_floorplan.py LAYOUT.def PLAN.json [--require-chains]")
layout, plan_file = arguments
plan = json.load(open(plan_file))
limits = tomllib.load(open(env.get("LIMITS_FILE", "signoff/wpe.limits.toml"), "rb"))

tech = Tech()
for lef in [env["TECH_LEF"]] + env["SC_LEF"].split() + env["ADDITIONAL_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(layout)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

failures = []


def check(name, problems, note=""):
    if problems:
        failures.append(name)
        print(f"FAIL {name}: {len(problems)} found")
        for problem in problems[:10]:
            print(f"     {problem}")
    else:
        print(f"ok   {name}{': ' + note if note else ''}")


def box_um(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grown(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def routed_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        segment = odb.dbWirePathShape()
        while paths.getNextShape(segment):
            yield segment.layer, segment.shape


die = box_um(block.getDieArea())
core = box_um(block.getCoreArea())
die_width, die_height = die[2] - die[0], die[3] - die[1]
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]

# Outline and utilisation
# Utilisation counts cells, taps and macros over the core, without fill, as sign-off does. The outline is
# sized for the starting figure from the synthesized netlist; repair may add to it up to the routable ceiling.
core_area = (core[2] - core[0]) * (core[3] - core[1])
cells = [inst for inst in insts if not inst.getMaster().getName().startswith(("FILLER", "DECAP"))]
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu**2
utilization = 100 * used / core_area
problems = []
if abs(die_width / die_height - OUTLINE_RATIO) > 0.005:
    problems.append(f"outline {die_width:.2f} x {die_height:.2f} um is {die_width / die_height:.3f}:1, "
                    f"not {OUTLINE_RATIO}:1")
if abs(plan["utilization_pct"] - START_UTILIZATION) > 1.0:
    problems.append(f"the outline was sized for {plan['utilization_pct']} %, not {START_UTILIZATION} %")
if not START_UTILIZATION - 1.0 <= utilization <= MOST_UTILIZATION:
    problems.append(f"utilisation {utilization:.1f} % lies outside {START_UTILIZATION - 1.0:.0f} "
                    f"to {MOST_UTILIZATION:.0f} %")
check("outline and utilisation", problems,
      f"{die_width:.2f} x {die_height:.2f} um, {utilization:.1f} % ({len(cells)} instances without fill)")

# Keep-out
keepout = [die[2] - KEEPOUT, die[3] - KEEPOUT, die[2], die[3]]
clearance = grown(keepout, KEEPOUT_CLEARANCE)
problems = []
for inst in insts:
    bbox = box_um(inst.getBBox())
    if overlaps(bbox, keepout):
        problems.append(f"instance {inst.getName()} at {bbox} lies in the keep-out")
    elif inst.getMaster().isBlock() and overlaps(bbox, clearance):
        problems.append(f"macro {inst.getName()} lies within {KEEPOUT_CLEARANCE:.0f} um of the keep-out")
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer()
            if layer and layer.getRoutingLevel() and layer.getRoutingLevel() <= 4 and overlaps(box_um(shape), keepout):
                problems.append(f"{net.getName()} has a {layer.getName()} shape in the keep-out")
                break
    for layer, shape in routed_shapes(net):
        if layer.getRoutingLevel() and layer.getRoutingLevel() <= 4 and overlaps(box_um(shape), keepout):
            problems.append(f"net {net.getName()} routes on {layer.getName()} in the keep-out")
            break
for row in block.getRows():
    if overlaps(box_um(row.getBBox()), keepout):
        problems.append(f"row {row.getName()} reaches into the keep-out")
placement_blocked = any(overlaps(box_um(blockage.getBBox()), grown(keepout, -0.5))
                        and box_um(blockage.getBBox())[0] <= keepout[0] + 0.01
                        and box_um(blockage.getBBox())[1] <= keepout[1] + 0.01 for blockage in block.getBlockages())
if not placement_blocked:
    problems.append("no placement blockage covers the keep-out")
blocked_layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                  if box_um(obstruction.getBBox())[0] <= keepout[0] + 0.01
                  and box_um(obstruction.getBBox())[1] <= keepout[1] + 0.01}
for layer in ("M1", "M2", "M3", "M4"):
    if layer not in blocked_layers:
        problems.append(f"no routing blockage on {layer} covers the keep-out")
check("keep-out", problems, f"{KEEPOUT:.0f} x {KEEPOUT:.0f} um at ({keepout[0]:.2f}, {keepout[1]:.2f})")

# Pins
# Each prefix has its edge. clk and rst_n sit at the south centre, hclk and hresetn east of the north
# centre and scan_ west of it. No pin comes within 10 um of the keep-out.
sides = {"left": ("cand_", "res_"), "bottom": ("win_", "pic_", "clk", "rst_n"),
         "top": ("ahb_", "scan_", "hclk", "hresetn")}
centre = (die[0] + die[2]) / 2
problems = []
for term in block.getBTerms():
    name = term.getName()
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    pins = [box_um(pin.getBBox()) for pin in term.getBPins() if pin.getPlacementStatus() != "NONE"]
    if not pins:
        problems.append(f"{name} is not placed")
        continue
    x1, y1, x2, y2 = pins[0]
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    edge = "left" if x1 <= die[0] + 0.01 else "right" if x2 >= die[2] - 0.01 else \
        "bottom" if y1 <= die[1] + 0.01 else "top" if y2 >= die[3] - 0.01 else "inside"
    wanted = [side for side, prefixes in sides.items()
              if any(name == prefix or (prefix.endswith("_") and name.startswith(prefix)) for prefix in prefixes)]
    if not wanted:
        problems.append(f"{name} has no edge in the plan")
    elif edge != wanted[0]:
        problems.append(f"{name} is on the {edge} edge, not the {wanted[0]}")
    if overlaps(pins[0], clearance):
        problems.append(f"{name} lies within {KEEPOUT + KEEPOUT_CLEARANCE:.0f} um of the north-east corner")
    if name in ("clk", "rst_n") and abs(x - centre) > 0.05 * die_width:
        problems.append(f"{name} at x {x:.1f} is not at the south centre ({centre:.1f})")
    if name in ("hclk", "hresetn") and not x > centre:
        problems.append(f"{name} at x {x:.1f} is not east of the centre")
    if name.startswith("scan_") and not x < centre:
        problems.append(f"{name} at x {x:.1f} is not west of the centre")
check("pin sides", problems, f"{len(block.getBTerms())} ports")

# Macros
# Their M4 pins and straps run across the preferred direction if turned by 90 degrees.
problems = []
for inst in macros:
    orientation = str(inst.getOrient())
    if "90" in orientation or "270" in orientation:
        problems.append(f"{inst.getName()} is turned ({orientation})")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
    if not overlaps(box_um(inst.getBBox()), core) or box_um(inst.getBBox())[2] > core[2] + 0.01:
        problems.append(f"{inst.getName()} leaves the core")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        if overlaps(box_um(first.getBBox()), box_um(second.getBBox())):
            problems.append(f"{first.getName()} overlaps {second.getName()}")
check("macro orientation", problems, f"{len(macros)} macros, none turned")

# Routing layers
top_layer = limits["routing"]["top_layer"]
top_level = tech.getDB().getTech().findLayer(top_layer).getRoutingLevel()
problems = []
if env["MAX_ROUTING_LAYER"] != top_layer:
    problems.append(f"the flow routes signals up to {env['MAX_ROUTING_LAYER']}, the limit is {top_layer}")
if env["MIN_ROUTING_LAYER"] not in ("M1", "M2"):
    problems.append(f"the flow's lowest signal layer is {env['MIN_ROUTING_LAYER']}")
for term in block.getBTerms():
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            if term.getSigType() == "SIGNAL" and shape.getTechLayer().getRoutingLevel() > top_level:
                problems.append(f"pin {term.getName()} lies on {shape.getTechLayer().getName()}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    layers = [shape.getTechLayer() for swire in net.getSWires() for shape in swire.getWires()]
    layers += [layer for layer, shape in routed_shapes(net)]
    above = sorted({layer.getName() for layer in layers if layer and layer.getRoutingLevel() > top_level})
    if above:
        problems.append(f"net {net.getName()} has wires on {', '.join(above)}")
check("routing layers", problems, f"signals on {env['MIN_ROUTING_LAYER']} to {top_layer}")

# Scan chains
# A chain runs from scan_in[k] over the scan flops' SI pins, each flop feeding the next through its QN and
# any buffers or inverters, to scan_out[k]. Each chain stays in one clock domain and never ends on a
# synchroniser's first stage.
scan_flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDF")]


def driven_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []


def through_buffers(net):
    """Follows a scan path through buffers, inverters and gates to the next SI pin or scan output."""
    seen, frontier, found = set(), [net], []
    while frontier:
        net = frontier.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for term in net.getBTerms():
            if term.getIoType() == "OUTPUT":
                found.append(term.getName())
        for load in driven_loads(net):
            inst = load.getInst()
            if inst.getMaster().getName().startswith("SDF"):
                if load.getMTerm().getName() == "SI":
                    found.append(inst)
            elif inst.getMaster().getName().split("_")[0][:3] in ("BUF", "INV", "CKI", "AND", "HB1", "HB2"):
                frontier.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal())
    return found


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        source = drivers[0].getInst()
        inputs = [iterm for iterm in source.getITerms() if iterm.isInputSignal() and iterm.getNet()
                  and iterm.getMTerm().getName() in ("A", "CLK")]
        net = inputs[0].getNet() if inputs else None
    return None


problems = []
if not scan_flops:
    print("note chains: no scan flops yet, so no chain is checked")
    if "--require-chains" in sys.argv:
        problems.append("the layout has no scan chains")
else:
    on_chain = set()
    chains = 0
    for term in block.getBTerms():
        found = re.fullmatch(r"scan_in\[(\d+)\]", term.getName())
        if not found:
            continue
        # The port reaches its first flop through the port buffer and any hold buffers.
        links = [item for item in through_buffers(term.getNet()) if not isinstance(item, str)]
        if not links:
            continue
        chains += 1
        flop, domains, end = links[0], set(), None
        while flop is not None:
            if flop.getName() in on_chain:
                problems.append(f"chain {found[1]} comes back to {flop.getName()}")
                break
            on_chain.add(flop.getName())
            domains.add(clock_root(flop))
            # A flop's QN also feeds its functional loads, and these may reach other outputs through
            # buffers, so a chain ends only where no SI follows and a scan output does.
            following = through_buffers(flop.findITerm("QN").getNet())
            flops = [item for item in following if not isinstance(item, str)]
            outputs = [item for item in following if isinstance(item, str) and item.startswith("scan_out")]
            if len(flops) > 1:
                problems.append(f"chain {found[1]} branches after {flop.getName()}")
            if flops:
                flop = flops[0]
            elif outputs:
                end = (flop, outputs)
                flop = None
            else:
                problems.append(f"chain {found[1]} stops at a flop with no next link")
                flop = None
        if end:
            if f"scan_out[{found[1]}]" not in end[1]:
                problems.append(f"chain {found[1]} ends at {end[1]}, not scan_out[{found[1]}]")
            if re.search(r"(^|\.)first_q\b", end[0].getName().replace("\\", "")):
                problems.append(f"chain {found[1]} ends on a synchroniser's first stage")
        if len(domains) != 1:
            problems.append(f"chain {found[1]} mixes clock domains {sorted(map(str, domains))}")
    missing = [flop.getName() for flop in scan_flops if flop.getName() not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    plain = [inst.getName() for inst in insts if inst.getMaster().getName().startswith("DFF")]
    if plain:
        problems.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
check("scan chains", problems, f"{chains} chains, {len(scan_flops)} scan flops" if scan_flops else "not stitched yet")

if failures:
    print(f"floorplan check FAILED: {', '.join(failures)}")
    sys.exit(1)
print("floorplan check passed")
