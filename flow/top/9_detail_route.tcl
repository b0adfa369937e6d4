source flow/top/views.tcl
source flow/common/clock_nets.tcl

set ::clock_tree_built 1
top_open_modes
hook_trunk_layers [trunk_nets clk] $clock_layers
lassign [split $signal_layers -] bottom top
set folder $::env(STAGE_DIR)

detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $folder/route_drc.rpt -verbose 1

# diodes where the router's own cure left an antenna, then the touched nets again
set antennas [check_antennas -report_file $folder/antenna.rpt]
if {$antennas} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    band_adopt
    detailed_placement
    global_connect
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $folder/route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $folder/antenna.rpt]
}
puts "antenna violations: $antennas"

check_placement -verbose
check_supplies
stage_save
