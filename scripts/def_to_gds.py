# klayout -zz -r scripts/def_to_gds.py -rd def_file=D.def -rd gds=OUT.gds -rd tech=T.lyt
#     -rd layer_map=M.map -rd lefs="A.lef B.lef" -rd cells="C.gds D.gds"
# the layout of a DEF with the cells' and SRAMs' own GDS in place of their LEF views
import sys
import pya

lefs = lefs.split()
cell_files = cells.split()

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.map_file = layer_map
config.read_lef_with_def = False

# every cell from its GDS, never from its LEF outline
libraries = []
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# a cell that no GDS holds comes in empty, and must stop the merge
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()]
if empty:
    print("cells without layout: " + ", ".join(sorted(set(empty))[:20]))
    sys.exit(1)

# the DEF's fill comes in as a cell of its own, which goes flat into the top cell, where
# the sign-off takes shapes that the database has no cell for
for instance in list(top.each_inst()):
    if layout.cell(instance.cell_index).name.endswith("_DEF_FILL"):
        fill_cell = instance.cell_index
        instance.flatten()
        layout.delete_cell(fill_cell)

# no time stamps, so that the same layout always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds, save_options)
print("wrote %s: top cell %s, %d masters placed" % (gds, top.name, len(list(top.each_child_cell()))))
