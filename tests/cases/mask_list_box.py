# klayout -zz -r tests/cases/mask_list_box.py -rd gds_in=IN.gds -rd gds_out=OUT.gds -rd layer=L/D
# a copy of a layout with one square of 1 um on the given layer at the centre of its top cell
import pya

number, datatype = [int(word) for word in layer.split("/")]
layout = pya.Layout()
layout.read(gds_in)
top = layout.top_cell()
centre = top.bbox().center()
half = int(round(0.5 / layout.dbu))
top.shapes(layout.layer(number, datatype)).insert(pya.Box(centre.x - half, centre.y - half, centre.x + half,
                                                          centre.y + half))
layout.write(gds_out)
print("mask list case: %s with a square on %s at %.2f %.2f um" % (gds_out, layer, centre.x * layout.dbu,
                                                                 centre.y * layout.dbu))
