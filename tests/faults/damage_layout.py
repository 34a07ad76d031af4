#!/usr/bin/env python3
"""Plants one fault in a routed DEF in place, for the fault runs of the project's own checks."""
import re
import sys

fault, path = sys.argv[1], sys.argv[2]
lines = open(path).read().split("\n")
components = lines.index(next(line for line in lines if line.startswith("COMPONENTS")))
nets = lines.index(next(line for line in lines if line.startswith("NETS")))
changed = 0

if fault == "scan-link":
    # The scan input of the thousandth chained flop loses its link.
    seen = 0
    for number in range(nets, len(lines)):
        if re.search(r"\( \S+ SI \)", lines[number]):
            seen += 1
            if seen == 1000:
                lines[number] = re.sub(r" \( \S+ SI \)", "", lines[number], count=1)
                changed = 1
                break

elif fault == "keepout":
    # One logic gate moves into the north-east keep-out, 10 um inside both die edges.
    die = next(line for line in lines if line.startswith("DIEAREA"))
    x_max, y_max = [int(value) for value in re.findall(r"-?\d+", die)][2:4]
    for number in range(components, nets):
        if re.match(r"^\s+- \S+ (NAND2|NOR2|AND2)x\w+ \+ PLACED", lines[number]):
            lines[number] = re.sub(r"\( \d+ \d+ \)", f"( {x_max - 10000} {y_max - 10000} )", lines[number])
            changed = 1
            break

elif fault == "slvt":
    # Every LVT logic cell becomes its SLVT twin.
    for number in range(components, nets):
        line = re.sub(r"^(\s+- \S+ (?!TAP|FILL|DECAP)\w+)_ASAP7_75t_L\b", r"\1_ASAP7_75t_SL", lines[number])
        changed += line != lines[number]
        lines[number] = line

elif fault == "port-register":
    # The register that drives cand_ready moves from its tree leaf to the clock root.
    pin = "( u_dispatch.ready_q$_DFF_P_ CLK )"
    for number in range(nets, len(lines)):
        if pin in lines[number]:
            lines[number] = lines[number].replace(" " + pin, "")
            changed += 1
    for number in range(nets, len(lines)):
        if lines[number].startswith("    - clk ( PIN clk )"):
            lines[number] = lines[number].replace("( PIN clk )", "( PIN clk ) " + pin)
            changed += 1
            break
    changed = changed == 2

elif fault == "gate":
    # One AND gate of the logic becomes an OR gate with the same pins.
    for number in range(components, nets):
        if re.match(r"^\s+- _\d+_ AND2x2_ASAP7_75t_L ", lines[number]):
            lines[number] = lines[number].replace("AND2x2_ASAP7_75t_L", "OR2x2_ASAP7_75t_L")
            changed = 1
            break

else:
    sys.exit(f"unknown fault {fault}")

if not changed:
    sys.exit(f"fault {fault}: nothing to change in {path}")
open(path, "w").write("\n".join(lines))
print(f"fault {fault} planted in {path}")
