source flow/top/views.tcl
source flow/common/clock_nets.tcl

set ::clock_tree_built 1
top_open_modes
hook_trunk_layers [trunk_nets clk] $clock_layers
set block [ord::get_db_block]
set folder $::env(STAGE_DIR)

# Metal2 and Metal3 carry the cells' pin access in the bands, at half the density of a
# partition's logic, so they keep less in hand than the partition does
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $folder/congestion.rpt -verbose

# repair on the routes' wires, then route the whole top again, which takes seconds here
# and spreads the new cells' nets better than an incremental route
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design -slew_margin $repair_slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
band_adopt
detailed_placement
global_connect
global_route -congestion_report_file $folder/congestion_repaired.rpt -verbose

# diodes where the routes break an antenna rule. the partition's abstract states the
# gate area of each input pin and the diffusion of each output pin, so nets across its
# edge are judged with the rest
repair_antennas $antenna_diode -ratio_margin $antenna_margin
band_adopt
detailed_placement
global_connect
global_route -congestion_report_file $folder/congestion_diodes.rpt -verbose

check_placement -verbose
check_supplies
estimate_parasitics -global_routing
top_report slack report_worst_slack -max -digits 3
top_report tns report_tns -digits 3
top_report hold report_worst_slack -min -digits 3
top_report skew report_clock_skew -digits 3
top_report setup report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 3
top_report hold_paths report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 3
top_report electrical report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

stage_save
