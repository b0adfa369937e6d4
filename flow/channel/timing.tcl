source flow/common/stage.tcl
source flow/channel/config.tcl

# one corner and one mode in each session, as at sign-off, on the wires estimated from
# the placement or on the routed layout's parasitics
set corner $::env(CORNER)
set mode $::env(MODE)
if {[info exists ::env(TIMING_SPEF)]} {
    set ::clock_tree_built 1
}
if {[info exists ::env(TIMING_SPEF)]} {
    lassign [dict get $kit_corners $corner] cells
    stage_open_routed [list $corner] [set sdc_$mode] [string map [list CORNER $cells] $::env(TIMING_SPEF)]
} else {
    stage_open [list $corner] [set sdc_$mode]
    estimate_parasitics -placement
}

set prefix $::env(STAGE_DIR)/${mode}_$corner
if {$corner eq "fast"} {
    set side min
} else {
    set side max
}
report_worst_slack -$side -digits 3 > $prefix.summary.rpt
report_tns -$side -digits 3 >> $prefix.summary.rpt
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pins} -digits 3 > $prefix.paths.rpt
report_checks -path_delay $side -group_path_count 200 -format end -digits 3 > $prefix.ends.rpt
report_checks -path_delay $side -from [all_inputs -no_clocks] -digits 3 > $prefix.inputs.rpt
report_checks -path_delay $side -to [all_outputs] -digits 3 > $prefix.outputs.rpt
report_checks -path_delay $side -from [get_ports scan_en] -group_path_count 5 -digits 3 > $prefix.scan_en.rpt
write_sdc -digits 4 $prefix.sdc
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $prefix.electrical.rpt
