source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/channel/config.tcl

stage_open {slow fast} $sdc_func
set_routing_layers -signal $signal_layers

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_supplies
check_unconstrained
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

stage_save
