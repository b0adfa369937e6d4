source flow/top/views.tcl
source flow/common/clock_nets.tcl

top_open_modes
estimate_parasitics -placement

# one tree from the clk pin in the middle of the north edge to the port registers, the
# decoders and the four partitions' clk pins. the partitions' timing views carry their
# insertion delay, which the tree balances against the registers of the top. leaf
# clusters stay within the kit's fanout limit of 8, and the skew bound keeps the
# north and south port registers together
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -apply_ndr none
report_cts

# trunk nets, from the root to the last buffer before the leaves, get the rule of double
# width and spacing
set trunk 0
dict for {net kind} [clock_nets clk] {
    if {$kind eq "trunk"} {
        assign_ndr -ndr $eol::trunk_rule -net $net
        incr trunk
    }
}
puts "clock trunk nets under $eol::trunk_rule: $trunk"

# port budgets follow the tree from here on
set ::clock_tree_built 1
dict for {mode sdc} [list func $sdc_func shift $sdc_shift] {
    set_mode $mode
    stage_constraints $sdc $mode
}
set_mode func
estimate_parasitics -placement
report_clock_skew -digits 3

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
band_adopt
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
top_report slack report_worst_slack -max -digits 3
top_report tns report_tns -digits 3
top_report hold report_worst_slack -min -digits 3
top_report skew report_clock_skew -digits 3
top_report setup report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 3
top_report hold_paths report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 3
top_report electrical report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

stage_save
