#!/usr/bin/env python3
"""Slack gate of a routed layout: the final stage's worst setup and hold slack of each corner, against 0.

The final stage (flow/final.tcl, flow/eco.tcl, flow/metal_eco.tcl) times the layout on its extracted wires at
each corner and writes, for each side and corner, the worst slack of every path group (the clocks' groups and
the group of the maximum-delay bounds, 'path delay') into REPORTS/final_SIDE_CORNER.txt. This step reads those
reports and fails where a worst slack is below 0, unless signoff/pending lists the item under the key

    final_slack:LEVEL:SIDE/MODE/CORNER

for example final_slack:wpe_b0:setup/func/slow. The final stage times one mode, the layout constraints (the func
mode with the scan paths open to repair), named func here. As with the own checks of the landing test, a listed
item that meets 0 fails too, so that its row is removed, and so does a row of the level that names no item the
stage times. A missing report, a line that is not a path group's slack, or a report without any path group fails
the step. A slack written as -0.0 is below 0. The gate's lines go to REPORTS/final_slack_gate.txt, beside the
stage's own final_slack.txt (worst slack and total negative slack).
"""

import argparse
import os
import re
import sys

SIDES = ("setup", "hold")
KEY = "final_slack"
GROUP_LINE = re.compile(r"^(\S.*?)\s+(-?[0-9]+(?:\.[0-9]+)?)$")
HEADER_LINE = re.compile(r"^Group\s+Slack$")
RULE_LINE = re.compile(r"^-+$")


def worst_slack(path):
    """The worst slack over the path groups of one report, as written (text) and as a number."""
    if not os.path.isfile(path):
        raise ValueError(f"{path}: no such report")
    worst = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line or HEADER_LINE.match(line) or RULE_LINE.match(line):
                continue
            match = GROUP_LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            text = match.group(2)
            value = float(text)
            negative = text.startswith("-")
            if worst is None or value < worst[1] or (value == worst[1] and negative and not worst[2]):
                worst = (text, value, negative)
    if worst is None:
        raise ValueError(f"{path}: no path group in the report")
    return worst


def pending_rows(path, level):
    """Rows of signoff/pending under this level's final-slack key, by item."""
    rows = {}
    if not os.path.isfile(path):
        return rows
    prefix = f"{KEY}:{level}:"
    with open(path) as pending:
        for line in pending:
            fields = line.split(None, 1)
            if fields and fields[0].startswith(prefix):
                rows[fields[0][len(prefix):]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", required=True, help="the layout's reports folder")
    parser.add_argument("--level", required=True, help="the configuration's name, e.g. wpe or wpe_b0")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--mode", default="func")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", help="where to write the gate's lines (default: REPORTS/final_slack_gate.txt)")
    args = parser.parse_args()

    rows = pending_rows(args.pending, args.level)
    lines = []
    failed = passed = listed = 0
    items = set()
    for corner in args.corners:
        for side in SIDES:
            item = f"{side}/{args.mode}/{corner}"
            items.add(item)
            key = f"{KEY}:{args.level}:{item}"
            try:
                text, value, negative = worst_slack(os.path.join(args.reports, f"final_{side}_{corner}.txt"))
            except ValueError as error:
                failed += 1
                lines.append(f"FAIL  {side} slack, mode {args.mode}, corner {corner}: {error}")
                continue
            if negative and item in rows:
                listed += 1
                lines.append(f"OPEN  {side} slack, mode {args.mode}, corner {corner}: {text} ps, below 0, "
                             f"listed in {args.pending} ({key})")
            elif negative:
                failed += 1
                lines.append(f"FAIL  {side} slack, mode {args.mode}, corner {corner}: {text} ps, below 0")
            elif item in rows:
                failed += 1
                lines.append(f"FAIL  {side} slack, mode {args.mode}, corner {corner}: {text} ps meets 0, but "
                             f"{args.pending} still lists {key}: remove the row")
            else:
                passed += 1
                lines.append(f"PASS  {side} slack, mode {args.mode}, corner {corner}: {text} ps")
    for item in sorted(set(rows) - items):
        failed += 1
        lines.append(f"FAIL  {args.pending} lists {KEY}:{args.level}:{item}, which the final stage does not time")
    lines.append(f"final slack of {args.level}: {passed} passed, {listed} open (listed), {failed} failed")

    out = args.out or os.path.join(args.reports, "final_slack_gate.txt")
    with open(out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
