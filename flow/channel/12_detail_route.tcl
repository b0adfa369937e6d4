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

detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $folder/route_drc.rpt -verbose 1

# diodes where the router's own cure left an antenna, then the touched nets again
set antennas [check_antennas -report_file $folder/antenna.rpt]
if {$antennas} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    global_connect
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $folder/route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $folder/antenna.rpt]
}
if {[file size $folder/route_drc.rpt] || $antennas} {
    error "the router left violations or $antennas antenna violations, see $folder"
}

check_placement -verbose
check_supplies
stage_save
