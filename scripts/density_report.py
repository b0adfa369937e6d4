# klayout -zz -r scripts/density_report.py -rd gds=LEVEL.gds -rd report=R.rpt [-rd not_judged=TopMetal2]
# each layer's density over the layout's extent, as the kit's density rules take it
# (drawing and filler, less slits), against the kit's global minimum and maximum. a
# layer below its minimum fails, unless it is named as belonging to a level above
import sys
import pya


# klayout exits 0 from sys.exit with a message, so a failure prints it and exits 1
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)

RULES = (
    ("Activ", [(1, 0), (1, 20), (1, 22)], [], 35.0, 55.0),
    ("GatPoly", [(5, 0), (5, 22)], [], 15.0, None),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], 35.0, 60.0),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)], 35.0, 60.0),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)], 35.0, 60.0),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)], 35.0, 60.0),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)], 35.0, 60.0),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], 25.0, 70.0),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)], 25.0, 70.0),
)

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
extent = top.bbox()
if extent.empty():
    fail("%s is empty" % gds)
extent_area = extent.area() * layout.dbu * layout.dbu
skipped = set(globals().get("not_judged", "").split())


def region(layers):
    result = pya.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            result += pya.Region(pya.RecursiveShapeIterator(layout, top, index))
    return result.merged()


lines = ["%s: %s, extent %.2f x %.2f um, %.0f um2" % (gds, top.name, extent.width() * layout.dbu,
                                                      extent.height() * layout.dbu, extent_area),
         "%-10s %12s %8s %8s %8s  %s" % ("layer", "area um2", "density", "min", "max", "result")]
failed = 0
for name, drawn, slits, minimum, maximum in RULES:
    area = (region(drawn) - region(slits)).area() * layout.dbu * layout.dbu
    percent = 100.0 * area / extent_area
    if name in skipped:
        result = "not judged here"
    elif percent < minimum or (maximum is not None and percent > maximum):
        result = "FAIL"
        failed += 1
    else:
        result = "pass"
    lines.append("%-10s %12.0f %7.2f%% %7.1f%% %8s  %s" % (name, area, percent, minimum,
                                                          "-" if maximum is None else "%.1f%%" % maximum, result))
lines.append("density: %d layers outside the kit's global limits" % failed)
with open(report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
