# klayout -zz -r scripts/device_fill.py -rd gds_in=IN.gds -rd def_file=D.def -rd gds_out=OUT.gds
#     [-rd report=R.rpt] [-rd activ_min=PCT]
# Activ and GatPoly fill in the free area of a streamed layout, outside every cell, SRAM
# and partition, by the kit's filler rules. the fill is written as plain boxes in the
# top cell, and the report gives both layers' density over the die
import re
import sys
import pya


# klayout exits 0 from sys.exit with a message, so a failure prints it and exits 1
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)

layout = pya.Layout()
layout.read(gds_in)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


with open(def_file) as stream:
    head = stream.read(400000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
if corners is None:
    fail("no DIEAREA in %s" % def_file)
x0, y0, x1, y1 = [int(value) / units for value in corners.groups()]
die = pya.Region(pya.DBox(x0, y0, x1, y1).to_itype(dbu))

# cells, SRAMs and partitions, by their layouts' extents. via cells hold no device layer
device_layers = [index for index in (layout.find_layer(1, 0), layout.find_layer(5, 0), layout.find_layer(31, 0),
                                     layout.find_layer(189, 4)) if index is not None]
is_device = {}
cells = pya.Region()
for instance in top.each_inst():
    index = instance.cell_index
    if index not in is_device:
        cell = layout.cell(index)
        is_device[index] = any(not cell.bbox_per_layer(layer).empty() for layer in device_layers)
    if is_device[index]:
        cells.insert(instance.bbox())
cells.merge()
if cells.is_empty():
    fail("no cells in %s" % gds_in)
free = die.sized(-um(0.5)) - cells
near = free.sized(um(3.0))


def shapes(layer, datatype, where=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    if where is None:
        region = pya.Region(pya.RecursiveShapeIterator(layout, top, index))
        region.flatten()
    else:
        region = pya.Region(pya.RecursiveShapeIterator(layout, top, index, where, False)) & where
    return region


def band(region, distance):
    return region.sized(um(distance)) - region.sized(-um(distance))


activ = shapes(1, 0, near)
gatpoly = shapes(5, 0, near)
cont = shapes(6, 0, near)
nsd_block = shapes(7, 21, near)
psd = shapes(14, 0, near)
trans = shapes(26, 0, near)
salblock = shapes(28, 0, near)
nwell = shapes(31, 0, near)
nbulay = shapes(32, 0, near)
pwell_block = shapes(46, 21, near)

# Activ:filler keeps AFil.c, c1, d, e and i. PWell:block is kept clear as a whole
activ_room = free - (activ.sized(um(0.42)) + (gatpoly + cont).sized(um(1.1)) + band(nwell, 1.0)
                     + band(nbulay, 1.0) + trans.sized(um(1.0)) + pwell_block.sized(um(1.5))
                     + shapes(1, 23, near) + shapes(160, 0, near))

# square tiles from the widest that AFil.a allows down to its minimum, each size filling
# what the larger ones left, kept the filler spacing from them
filler = layout.create_cell("DEVICE_FILL")
activ_layer = layout.layer(1, 22)
gatpoly_layer = layout.layer(5, 22)


tile_cells = []


def tile(region, layer, width, height, space, name):
    cell = layout.create_cell(name)
    tile_cells.append(cell.cell_index())
    box = pya.Box(0, 0, um(width), um(height))
    cell.shapes(layer).insert(box)
    left = pya.Region()
    filler.fill_region(region, cell.cell_index(), box, pya.Vector(um(width + space), 0),
                       pya.Vector(0, um(height + space)), None, left, pya.Vector(um(space), um(space)), None)
    return left


left = activ_room
for size in (5.0, 3.4, 2.0, 1.4, 1.0):
    left = tile(left, activ_layer, size, size, 0.45, "ACTIV_FILL_%d" % int(size * 10))
activ_fill = pya.Region()
activ_fill.insert(pya.RecursiveShapeIterator(layout, filler, activ_layer))

# GatPoly:filler where Activ:filler left room, by GFil.c, d, e and f
gatpoly_room = free - ((activ + activ_fill + gatpoly + cont + psd + nsd_block + salblock).sized(um(1.1))
                       + band(nwell, 1.1) + band(nbulay, 1.1) + trans.sized(um(1.1))
                       + pwell_block.sized(um(1.5)) + shapes(5, 23, near) + shapes(160, 0, near))
left = gatpoly_room
for width, height in ((5.0, 1.4), (2.0, 1.0), (1.0, 0.7)):
    left = tile(left, gatpoly_layer, width, height, 0.8, "GATPOLY_FILL_%d" % int(width * 10))
gatpoly_fill = pya.Region()
gatpoly_fill.insert(pya.RecursiveShapeIterator(layout, filler, gatpoly_layer))

# flat boxes in the top cell, and no cell left behind
top.shapes(activ_layer).insert(activ_fill)
top.shapes(gatpoly_layer).insert(gatpoly_fill)
filler.delete()
for index in tile_cells:
    layout.delete_cell(index)
if len(list(layout.top_cells())) != 1:
    fail("more than one top cell: %s" % ", ".join(cell.name for cell in layout.top_cells()))


def density(layers):
    region = pya.Region()
    for layer, datatype in layers:
        region += shapes(layer, datatype)
    region.merge()
    return region.area() * dbu * dbu


die_area = die.area() * dbu * dbu
activ_area = density([(1, 0), (1, 20), (1, 22)])
gatpoly_area = density([(5, 0), (5, 22)])
lines = [
    "die %.2f x %.2f um, %.0f um2" % (x1 - x0, y1 - y0, die_area),
    "Activ fill %.0f um2 in %d boxes, room %.0f um2" % (activ_fill.area() * dbu * dbu, activ_fill.count(),
                                                       activ_room.area() * dbu * dbu),
    "GatPoly fill %.0f um2 in %d boxes" % (gatpoly_fill.area() * dbu * dbu, gatpoly_fill.count()),
    "Activ %.0f um2, %.2f%% of the die" % (activ_area, 100 * activ_area / die_area),
    "GatPoly %.0f um2, %.2f%% of the die" % (gatpoly_area, 100 * gatpoly_area / die_area),
]
status = 0
if "activ_min" in globals():
    minimum = float(activ_min)
    verdict = "pass" if 100 * activ_area / die_area >= minimum else "FAIL"
    status = 0 if verdict == "pass" else 1
    lines.append("%s: Activ %.2f%% against a budget of %.2f%%" % (verdict, 100 * activ_area / die_area, minimum))
for line in lines:
    print(line)
if "report" in globals():
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_out, options)
sys.exit(status)
