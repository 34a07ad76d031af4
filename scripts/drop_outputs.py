#!/usr/bin/env python3
"""Copies a flat netlist with some of its top's outputs turned into internal wires."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("ports", nargs="+")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"{arguments.netlist}: no module header")

for port in arguments.ports:
    names = [name.strip() for name in header[1].split(",")]
    declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
    if port not in names or not declaration.search(text):
        sys.exit(f"{arguments.netlist}: no output {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text = declaration.sub(rf"\1wire\2{port};", text, count=1)
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)

open(arguments.copy, "w").write(text)
