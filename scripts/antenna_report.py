#!/usr/bin/env python3
# worst antenna ratios of a strict run of the kit's antenna deck, from its report
# database. markers of the metal rules (Ant.b, Ant.e) carry each layer's ratio, so the
# cumulative ratio at the marked layer is their sum up to it. any marker of another
# rule, or a cumulative ratio above the limit, fails
import re
import sys
import xml.etree.ElementTree as tree

if len(sys.argv) != 5:
    sys.exit("usage: antenna_report.py REPORT.lyrdb MARKED_FROM LIMIT WORST_COUNT")
path, marked, limit, count = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), int(sys.argv[4])

metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
keys = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]

try:
    root = tree.parse(path).getroot()
except (OSError, tree.ParseError) as error:
    sys.exit("antenna: cannot read %s: %s" % (path, error))
categories = [name.text for name in root.findall("./categories/category/name")]
if not any(name.startswith("Ant.b_") for name in categories):
    sys.exit("antenna: %s holds no Ant.b category, so the deck did not run to its end" % path)

ratios = []
others = []
for item in root.findall("./items/item"):
    category = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "")
    values = {}
    place = ""
    for value in item.findall("./values/value"):
        text = value.text or ""
        found = re.match(r"\[#(\w+)\] float: (\S+)$", text)
        if found:
            values[found.group(1)] = float(found.group(2))
        elif text.startswith("polygon:") or text.startswith("box:"):
            place = text.split(":", 1)[1].strip()
        else:
            sys.exit("antenna: unread value %r in an item of %s" % (text, category))
    rule = re.match(r"Ant\.[be]_(\w+)$", category)
    if not rule:
        others.append((category, cell, place))
        continue
    if rule.group(1) not in metals:
        sys.exit("antenna: unknown layer in category %s" % category)
    level = metals.index(rule.group(1))
    missing = [key for key in keys[:level + 1] if key not in values]
    if missing:
        sys.exit("antenna: an item of %s lacks %s" % (category, ", ".join(missing)))
    ratio = sum(values[key] for key in keys[:level + 1])
    ratios.append((ratio, category, cell, place, values.get("has_diode", 0.0)))

ratios.sort(reverse=True)
print("antenna: %d metal markers from a ratio of %.0f, %d of other rules, limit %.0f"
      % (len(ratios), marked, len(others), limit))
shown = set()
for ratio, category, cell, place, diode in ratios:
    if (cell, place) in shown:
        continue
    shown.add((cell, place))
    if len(shown) > count:
        break
    print("  %8.1f  %-18s %-32s %s" % (ratio, category, cell, place))
for category, cell, place in others:
    print("  other     %-18s %-32s %s" % (category, cell, place))
over = [entry for entry in ratios if entry[0] > limit]
if over or others:
    print("FAIL: %d ratios above %.0f, %d markers of other rules" % (len(over), limit, len(others)))
    sys.exit(1)
if ratios:
    print("pass: worst cumulative ratio %.1f, none above %.0f" % (ratios[0][0], limit))
else:
    print("pass: every cumulative ratio below %.0f" % marked)
