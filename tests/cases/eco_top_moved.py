#!/usr/bin/env python3
"""Copy a DEF with its first placed logic cell moved by one site to the east, as an
ECO that touched the top would leave it. The first ROW's step gives the site."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy a DEF with one logic cell moved by one site")
parser.add_argument("--def", dest="source", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# cells that hold no logic: fill, decap, tap and antenna cells
NO_LOGIC = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
PLACED = re.compile(r"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;.*)$")

step = None
moved = None
section = None
output = []
for line in open(args.source).read().splitlines(keepends=True):
    if step is None:
        row = re.match(r"ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) \d+ ;", line)
        if row:
            step = int(row.group(1))
    if re.match(r"COMPONENTS \d+ ;", line):
        section = "components"
    elif line.startswith("END COMPONENTS"):
        section = None
    elif section == "components" and moved is None and step:
        placed = PLACED.match(line.rstrip("\n"))
        if placed and not NO_LOGIC.match(placed.group(3)):
            x, y = int(placed.group(4)), int(placed.group(5))
            line = f"{placed.group(1)}{x + step} {y}{placed.group(6)}\n"
            moved = f"moved {placed.group(2)} ({placed.group(3)}) from ({x} {y}) to ({x + step} {y})"
    output.append(line)

if step is None:
    sys.exit("eco_top_moved: no ROW with a step in the DEF")
if moved is None:
    sys.exit("eco_top_moved: no placed logic cell in the DEF's COMPONENTS")
with open(args.out, "w") as out:
    out.writelines(output)
print(moved)
