source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/channel/config.tcl

set ::clock_tree_built 1
stage_open {slow} $sdc_func

# plain fill cells only, because the kit's decap cells break rule M1.b
filler_placement $fill_cells
global_connect

# metal fill by the kit's filler rules, kept 1 um from every wire, pin and obstruction
# (0.5 um on Metal1, which carries no signal wires), more than the clock trunk rule's
# spacing
density_fill -rules flow/channel/fill.json
report_fill

check_placement -verbose
check_supplies
stage_save
