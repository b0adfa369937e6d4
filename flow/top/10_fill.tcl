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

# metal fill by the kit's filler rules. on Metal2 and Metal4, where the spine's bus
# takes every other track, it keeps only the rules' 0.42 um from other metal, which is
# the clock trunk rule's spacing too, so that the 800 um windows over the spine reach
# their minimum
density_fill -rules flow/top/fill.json
report_fill

check_placement -verbose
check_supplies
stage_save
