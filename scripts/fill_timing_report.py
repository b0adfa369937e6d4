# python3 scripts/fill_timing_report.py CHANNEL_FOLDER TOP_FOLDER
# slack of each level and of the flat die with and without the fill's capacitance, from
# the reports that the make rule wrote. a missing or unparsed report stops the script,
# and a negative slack fails it
import re
import sys

channel, top = sys.argv[1:3]


def read(path, pattern, group=1):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        sys.exit("fill timing: %s" % error)
    found = re.findall(pattern, text, re.M)
    if not found:
        sys.exit("fill timing: no match for %r in %s" % (pattern, path))
    return float(found[0] if isinstance(found[0], str) else found[0][group - 1])


def top_slack(path, check):
    try:
        with open(path) as stream:
            values = re.findall(r"^clk\s+(-?[\d.]+)\s*$", stream.read(), re.M)
    except OSError as error:
        sys.exit("fill timing: %s" % error)
    if len(values) != 2:
        sys.exit("fill timing: %s holds %d slacks of clk, not 2" % (path, len(values)))
    return float(values[0] if check == "hold" else values[1])


rows = []
for mode in ("func", "shift"):
    for corner, check in (("slow", "setup"), ("fast", "hold")):
        side = "max" if check == "setup" else "min"
        pattern = r"^worst slack %s (-?[\d.]+)" % side
        rows.append(("epe_channel", mode, corner, check,
                     read("%s/timing_final/%s_%s.summary.rpt" % (channel, mode, corner), pattern),
                     read("%s/fill_timing/%s_%s.summary.rpt" % (channel, mode, corner), pattern)))
for mode in ("func", "shift"):
    for corner, check in (("slow", "setup"), ("fast", "hold")):
        rows.append(("epe_top", mode, corner, check,
                     top_slack("%s/final/%s_%s_slack.rpt" % (top, mode, corner), check),
                     top_slack("%s/fill_timing/%s_%s_slack.rpt" % (top, mode, corner), check)))
for corner, full, check in (("slow", "slow_1p08V_125C", "setup"), ("fast", "fast_1p32V_m40C", "hold")):
    side = "max" if check == "setup" else "min"
    for mode in ("func", "shift"):
        pattern = r"^%s_%s %s slack (-?[\d.]+) ns, register to register" % (mode, corner, side)
        rows.append(("flat", mode, corner, check,
                     read("%s/fill_timing/flat_nofill_%s.rpt" % (top, full), pattern),
                     read("%s/fill_timing/flat_fill_%s.rpt" % (top, full), pattern)))

print("%-12s %-6s %-5s %-6s %10s %10s %8s" % ("level", "mode", "corner", "check", "no fill", "fill", "change"))
failed = 0
for level, mode, corner, check, without, with_fill in rows:
    print("%-12s %-6s %-5s %-6s %10.3f %10.3f %+8.3f" % (level, mode, corner, check, without, with_fill,
                                                         with_fill - without))
    if with_fill < 0:
        failed += 1
worst = min(row[5] for row in rows if row[3] == "setup"), min(row[5] for row in rows if row[3] == "hold")
print("fill timing: worst setup %.3f ns, worst hold %.3f ns with fill, %d negative" % (worst[0], worst[1], failed))
sys.exit(1 if failed else 0)
