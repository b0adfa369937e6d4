#!/usr/bin/env python3

import argparse
import re

parser = argparse.ArgumentParser(description="copy an abstract LEF with one pin's gate area halved and one pin removed")
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--halve", required=True, help="pin whose ANTENNAGATEAREA is halved")
parser.add_argument("--remove", required=True, help="pin whose section is left out")
args = parser.parse_args()

lines = open(args.lef).read().splitlines(keepends=True)
output = []
pin = None
halved = removed = False
for line in lines:
    start = re.match(r"\s*PIN\s+(\S+)\s*$", line)
    if start:
        pin = start.group(1)
    if pin == args.remove:
        removed = True
    elif pin == args.halve and re.match(r"\s*ANTENNAGATEAREA\s", line):
        words = line.split()
        line = line.replace(words[1], "%.6f" % (float(words[1]) / 2), 1)
        halved = True
        output.append(line)
    else:
        output.append(line)
    if pin and re.match(r"\s*END\s+%s\s*$" % re.escape(pin), line):
        pin = None

if not halved:
    raise SystemExit("%s: pin %s has no ANTENNAGATEAREA" % (args.lef, args.halve))
if not removed:
    raise SystemExit("%s: no pin %s" % (args.lef, args.remove))
open(args.out, "w").writelines(output)
