#!/usr/bin/env python3
"""Holds the SLVT share of a layout's instances to the specification's limit."""

import argparse
import re
import sys

LIMIT_PCT = 32.0

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
arguments = parser.parse_args()

# Components
# Every component starts with "- NAME MASTER", and the section's header gives the count to expect.
declared = None
masters = []
with open(arguments.def_file) as layout:
    inside = False
    for line in layout:
        if not inside:
            found = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
            if found:
                declared = int(found[1])
                inside = True
            continue
        if re.match(r"\s*END\s+COMPONENTS", line):
            break
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if found:
            masters.append(found[2])

if declared is None:
    sys.exit(f"{arguments.def_file}: no COMPONENTS section")
if len(masters) != declared or not masters:
    sys.exit(f"{arguments.def_file}: read {len(masters)} components of the {declared} declared")

# Share
# Tap, fill and decap cells carry no logic, and fill alone would halve the share after routing, so they are
# left out of the count. Macros and every logic cell stay in.
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
logic = [master for master in masters if not physical.match(master)]
slvt = sum(1 for master in logic if master.endswith("_SL"))
share = 100.0 * slvt / len(logic)
print(f"SLVT {slvt} of {len(logic)} logic instances ({share:.1f} %), "
      f"{len(masters) - len(logic)} tap, fill and decap cells left out, "
      f"{100.0 * slvt / len(masters):.1f} % of all {len(masters)}")
if share > LIMIT_PCT:
    print(f"SLVT share FAILED: {share:.1f} % is over {LIMIT_PCT:.0f} %")
    sys.exit(1)
print(f"SLVT share passed (limit {LIMIT_PCT:.0f} %)")
