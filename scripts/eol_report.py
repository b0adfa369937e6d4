#!/usr/bin/env python3
# end-of-life timing: the derates and transition limits as the sign-off read
# them, and the worst setup and hold slack, for every level, mode and corner
import os
import re
import sys

arguments = sys.argv[1:]
flat = None
if "--flat" in arguments:
    at = arguments.index("--flat")
    flat = arguments[at + 1] if at + 1 < len(arguments) else None
    del arguments[at:at + 2]
levels = arguments
if not levels or flat is None:
    sys.exit("usage: eol_report.py SIGNOFF_FOLDER... --flat FLAT_TIMING_FOLDER")

modes = ["func", "shift"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
failures = []
print("level        mode   corner           cell late  net late  early   data tran  clock tran  setup (ns)  hold (ns)")

for folder in levels:
    level = os.path.basename(os.path.normpath(folder))
    for mode in modes:
        for corner in corners:
            base = os.path.join(folder, "timing", mode, corner)
            try:
                sdc = open(os.path.join(base, "effective.sdc")).read()
                setup = open(os.path.join(base, "setup.rpt")).read()
                hold = open(os.path.join(base, "hold.rpt")).read()
            except OSError as error:
                failures.append("%s %s %s: %s" % (level, mode, corner, error))
                continue
            cell = re.search(r"set_timing_derate -cell_delay -late (\S+)", sdc)
            net = re.search(r"set_timing_derate -net_delay -late (\S+)", sdc)
            early = re.search(r"set_timing_derate -early (\S+)", sdc)
            data = re.search(r"set_max_transition (\S+) \[current_design\]", sdc)
            clock = re.search(r"set_max_transition -clock_path (\S+)", sdc)
            setup_slack = re.search(r"(-?\d+\.\d+)\s+slack", setup)
            hold_slack = re.search(r"(-?\d+\.\d+)\s+slack", hold)
            found = [cell, net, early, data, clock, setup_slack, hold_slack]
            if not all(found):
                failures.append("%s %s %s: a derate, limit or slack is missing" % (level, mode, corner))
                continue
            values = [float(match.group(1)) for match in found]
            print("%-12s %-6s %-16s %9.4f %9.4f %7.4f %10.3f %11.3f %11.3f %10.3f" % tuple([level, mode, corner] + values))
            if abs(values[0] - 1.1025) > 1e-4 or abs(values[1] - 1.05) > 1e-4 or abs(values[2] - 0.95) > 1e-4:
                failures.append("%s %s %s: derates are not 1.1025, 1.05 and 0.95" % (level, mode, corner))
            if values[3] > 0.8 or values[4] > 0.4:
                failures.append("%s %s %s: transition limits above 0.8 and 0.4 ns" % (level, mode, corner))
            if corner.startswith("slow") and values[5] < 0:
                failures.append("%s %s %s: setup missed" % (level, mode, corner))
            if corner.startswith("fast") and values[6] < 0:
                failures.append("%s %s %s: hold missed" % (level, mode, corner))

# flat timing of both levels together: setup at the slow corner and hold at the fast one,
# register to register and from scan_en, under the same derates
print()
print("flat         mode   corner           check  paths                  slack (ns)")
for corner, check in (("slow_1p08V_125C", "max"), ("fast_1p32V_m40C", "min")):
    path = os.path.join(flat, "flat_%s.rpt" % corner)
    try:
        text = open(path).read()
    except OSError as error:
        failures.append("flat %s: %s" % (corner, error))
        continue
    short = corner.split("_")[0]
    for mode in modes:
        for paths in ("register to register", "from scan_en"):
            if mode == "func" and paths == "from scan_en":
                continue
            found = re.search(r"^%s_%s %s slack (-?\d+\.\d+) ns, %s$" % (mode, short, check, paths), text, re.M)
            if not found:
                failures.append("flat %s %s: no %s slack %s" % (mode, corner, check, paths))
                continue
            slack = float(found.group(1))
            print("%-12s %-6s %-16s %-6s %-22s %10.3f" % ("both", mode, corner, "setup" if check == "max" else "hold", paths, slack))
            if slack < 0:
                failures.append("flat %s %s: %s missed %s" % (mode, corner, check, paths))

for failure in failures:
    print("FAIL: " + failure)
print("end of life: %d failures" % len(failures))
sys.exit(1 if failures else 0)
