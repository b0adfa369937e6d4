source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/common/clock_nets.tcl
source flow/channel/config.tcl

set ::clock_tree_built 1
stage_open_modes {slow fast} [dict create func $sdc_func shift $sdc_shift]
set_routing_layers -signal $signal_layers -clock $trunk_layers
hook_trunk_layers [trunk_nets clk] $trunk_layers
lassign [split $signal_layers -] bottom top
set folder $::env(STAGE_DIR)

proc report_routed {} {
    extract_parasitics -ext_model_file $::kit_rcx_rules -for_timing
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

# what the routed wires leave: setup, hold with the margin at the SRAM inputs, and the
# limits. only nets whose pins changed are routed again
report_routed
set cells [llength [get_cells *]]
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
global_connect
puts "eco: [expr {[llength [get_cells *]] - $cells}] cells added"

detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $folder/route_drc.rpt -verbose 1
if {[file size $folder/route_drc.rpt]} {
    error "the router left violations, see $folder/route_drc.rpt"
}
set antennas [check_antennas -report_file $folder/antenna.rpt]
if {$antennas} {
    error "$antennas antenna violations after the eco"
}
report_routed

check_placement -verbose
check_supplies
stage_save
