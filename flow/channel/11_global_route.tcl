source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/common/clock_nets.tcl
source flow/channel/config.tcl

set ::clock_tree_built 1
stage_open_modes {slow fast} [dict create func $sdc_func shift $sdc_shift]
set_routing_layers -signal $signal_layers -clock $trunk_layers
hook_trunk_layers [trunk_nets clk] $trunk_layers

# Metal2 and Metal3 carry the pin access of the cells and the SRAMs, so they keep
# more room in hand than the upper layers
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set folder $::env(STAGE_DIR)
global_route -congestion_report_file $folder/congestion.rpt -verbose

# repair on the routes' wires, then route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $folder/congestion_repaired.rpt
global_connect

check_placement -verbose
check_supplies
estimate_parasitics -global_routing
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

stage_save
