#!/usr/bin/env python3
# scale_spef.py FACTOR IN.spef OUT.spef
# every capacitance of a SPEF, ground and coupling, and each net's total, times FACTOR
import sys

factor = float(sys.argv[1])
section = None
scaled = 0
with open(sys.argv[2]) as source, open(sys.argv[3], "w") as target:
    for line in source:
        words = line.split()
        if words and words[0] == "*D_NET" and len(words) == 3:
            line = "%s %s %.6g\n" % (words[0], words[1], float(words[2]) * factor)
            section = None
        elif words and words[0].startswith("*"):
            section = words[0]
        elif section == "*CAP" and len(words) in (3, 4):
            words[-1] = "%.6g" % (float(words[-1]) * factor)
            line = " ".join(words) + "\n"
            scaled += 1
        target.write(line)
if not scaled:
    sys.exit("no capacitance found in %s" % sys.argv[2])
print("%s: %d capacitances times %g" % (sys.argv[3], scaled, factor))
