# klayout -zz -r scripts/mask_list.py -rd mode=record -rd gds=LEVEL.gds -rd grade=GRADE -rd record=R.csv
#     -rd source="RELEASE, run RUN"
# klayout -zz -r scripts/mask_list.py -rd mode=compare -rd gds=LEVEL.gds -rd grade=GRADE -rd record=R.csv
#     -rd report=R.rpt
# a digest of each layer of a GDS, to show which masks a change of the layout touches.
# a layout compared with its recorded rows fails on any change below Metal1. the digests
# are built cell by cell and shape by shape, so that equal geometry in another hierarchy
# or cut into other shapes may read as changed; a layer that reads the same is the same
import csv
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as tree
import pya

INTERCONNECT = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
FIELDS = ("level", "grade", "layer", "datatype", "name", "shapes", "digest")

# klayout ends with status 0 on sys.exit with a message, so a stop prints its message and
# exits with 1
def stop(text):
    print("mask list: " + text, file=sys.stderr)
    sys.exit(1)


mode = globals().get("mode", "")
gds = globals().get("gds", "")
grade = globals().get("grade", "")
record = globals().get("record", "")
needed = {"record": ("source",), "compare": ("report",)}
if mode not in needed:
    stop("no mode record or compare given")
for variable in ("gds", "record") + needed[mode]:
    if not globals().get(variable):
        stop("no %s given" % variable)
if not os.path.isfile(gds):
    stop("no file %s" % gds)
grade_label = "grade %s" % grade if grade else "the default grade"

# layer names from the kit's layer properties, the interconnect's numbers from the
# flow's stream map
for variable in ("PDK_ROOT", "FLOW_HOME"):
    if not os.environ.get(variable):
        stop("%s is not set" % variable)
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
stream_map = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.map")

names = {}
for entry in tree.parse(properties).iter("properties"):
    layer_source = entry.findtext("source")
    if not layer_source:
        continue
    match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", layer_source)
    if match is None:
        stop("layer source %r in %s not understood" % (layer_source, properties))
    names[(int(match.group(1)), int(match.group(2)))] = entry.findtext("name")

interconnect = set()
with open(stream_map) as stream:
    for line in stream:
        words = line.split()
        if len(words) == 4 and words[0] in INTERCONNECT and words[2].isdigit():
            interconnect.add(int(words[2]))
            if names.get((int(words[2]), int(words[3])), "").split(".")[0] != words[0]:
                stop("%s is %s/%s in %s but not so in %s" % (words[0], words[2], words[3], stream_map,
                                                             properties))
if len(interconnect) != len(INTERCONNECT):
    stop("%s gives %d of the %d interconnect layers" % (stream_map, len(interconnect), len(INTERCONNECT)))

layout = pya.Layout()
layout.read(gds)
if len(layout.top_cells()) != 1:
    stop("%s has %d top cells" % (gds, len(layout.top_cells())))
top = layout.top_cell()
level = top.name


# one line for a shape, the same however it was written: boxes as polygons, which
# klayout keeps with their points in a fixed order
def shape_text(shape):
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        return "polygon %s" % shape.polygon
    if shape.is_path():
        return "path %s" % shape.path
    if shape.is_text():
        return "text %s %d" % (shape.text, shape.text.size)
    return "other %s" % shape


# digest and flat shape count of each cell on each layer, children first. a child
# empty on a layer adds nothing to it
digests = {}
for cell_index in layout.each_cell_bottom_up():
    cell = layout.cell(cell_index)
    lines = {}
    counts = {}
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        if shapes.is_empty():
            continue
        lines[layer] = sorted(shape_text(shape) for shape in shapes.each())
        counts[layer] = len(lines[layer])
    for instance in cell.each_inst():
        child = digests[instance.cell_index]
        if not child:
            continue
        place = instance.cplx_trans.to_s()
        copies = 1
        if instance.is_regular_array():
            place += " array %s %s %d %d" % (instance.a, instance.b, instance.na, instance.nb)
            copies = instance.na * instance.nb
        for layer, (digest, count) in child.items():
            lines.setdefault(layer, []).append("cell %s %s" % (digest, place))
            counts[layer] = counts.get(layer, 0) + count * copies
    digests[cell_index] = {}
    for layer, texts in lines.items():
        texts.sort()
        digests[cell_index][layer] = (hashlib.sha256("\n".join(texts).encode()).hexdigest(), counts[layer])

found = {}
unknown = []
for layer, (digest, count) in digests[top.cell_index()].items():
    info = layout.get_info(layer)
    key = (info.layer, info.datatype)
    found[key] = {"name": names.get(key, ""), "shapes": count, "digest": digest}
    if key not in names:
        unknown.append("%d/%d" % key)

# rows of the record file, the comment line apart
comment = ""
rows = []
if os.path.exists(record):
    with open(record) as stream:
        comment = stream.readline().rstrip("\n")
        if not comment.startswith("#"):
            stop("%s does not begin with its comment line" % record)
        rows = list(csv.DictReader(stream))
elif mode == "compare":
    stop("no file %s" % record)
if rows and tuple(rows[0].keys()) != FIELDS:
    stop("%s has the columns %s, not %s" % (record, ",".join(rows[0].keys()), ",".join(FIELDS)))

if mode == "record":
    if unknown:
        stop("%s has layers that the kit does not name: %s" % (gds, " ".join(unknown)))
    label = "final GDS of %s:" % source
    if comment and label not in comment:
        stop("%s holds %s; record another source into a new file" % (record, comment))
    rows = [row for row in rows if (row["level"], row["grade"]) != (level, grade)]
    for (number, datatype), entry in sorted(found.items()):
        rows.append({"level": level, "grade": grade, "layer": number, "datatype": datatype, **entry})
    rows.sort(key=lambda row: (row["grade"], row["level"], int(row["layer"]), int(row["datatype"])))
    layouts = []
    for row in rows:
        layout_label = " ".join(word for word in (row["level"], row["grade"]) if word)
        if layout_label not in layouts:
            layouts.append(layout_label)
    with open(record, "w", newline="") as stream:
        stream.write("# scripts/mask_list.py, %s %s\n" % (label, ", ".join(layouts)))
        writer = csv.DictWriter(stream, FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print("mask list: %d layers of %s, %s, recorded in %s" % (len(found), level, grade_label, record))
    sys.exit(0)

# each layer against its recorded row
recorded = {}
failures = []
for row in rows:
    if (row["level"], row["grade"]) == (level, grade):
        key = (int(row["layer"]), int(row["datatype"]))
        if key in recorded:
            failures.append("%d/%d recorded twice" % key)
        recorded[key] = row
if not recorded:
    failures.append("no recorded rows of %s, %s" % (level, grade_label))
lines = ["%s: %s, %s, against %s" % (gds, level, grade_label, record),
         "digests by cell: equal geometry in another hierarchy or in other shapes may read as changed",
         "%-20s %-8s %-12s %10s %10s  %-8s %s" % ("layer", "gds", "kind", "recorded", "now", "status", "result")]
changed = 0
for key in sorted(set(recorded) | set(found)):
    name = names.get(key, "")
    kind = "interconnect" if key[0] in interconnect else "base"
    before = recorded.get(key)
    now = found.get(key)
    if before is None:
        status = "added"
    elif now is None:
        status = "removed"
    elif before["digest"] != now["digest"]:
        status = "changed"
    else:
        status = "same"
    result = "pass"
    if not name:
        result = "FAIL, a layer that the kit does not name"
    elif before is not None and before["name"] != name:
        result = "FAIL, recorded as %s" % before["name"]
    elif status != "same" and kind == "base":
        result = "FAIL"
    if status != "same":
        changed += 1
    if result != "pass":
        failures.append("%s %d/%d %s" % (name or "unnamed", key[0], key[1], status))
    lines.append("%-20s %-8s %-12s %10s %10s  %-8s %s" % (name or "-", "%d/%d" % key, kind,
                                                        before["shapes"] if before else "-",
                                                        now["shapes"] if now else "-", status, result))
lines.append("mask list: %d layers, %d changed, %d failures%s" % (len(set(recorded) | set(found)), changed, len(failures),
                                                                  ": " + ", ".join(failures) if failures else ""))
with open(report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
