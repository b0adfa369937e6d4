source flow/top/views.tcl

set ::clock_tree_built 1
top_open
set block [ord::get_db_block]

# the bands only steer placement, and are left out of the final layout because the
# sign-off's legality check stops on them
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# plain fill cells only, because the kit's decap cells break rule M1.b
filler_placement $fill_cells
global_connect

# metal fill by the kit's filler rules, kept 1 um from every wire, pin and obstruction
# (0.5 um on Metal1, which carries no signal wires), more than the clock trunk rule's
# spacing
density_fill -rules flow/top/fill.json
report_fill

check_placement -verbose
check_supplies
stage_save
