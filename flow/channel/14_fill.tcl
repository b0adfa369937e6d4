source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/channel/config.tcl

set ::clock_tree_built 1
stage_open {slow} $sdc_func

# plain fill cells only, because the kit's decap cells break rule M1.b
filler_placement $fill_cells
global_connect

check_placement -verbose
check_supplies
stage_save
