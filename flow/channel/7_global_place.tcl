source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/channel/config.tcl

stage_open {slow fast} $sdc_func
set_routing_layers -signal $signal_layers

# a buffer at every port. buffer_ports passes over scan_en, which is under case analysis
buffer_ports -inputs -outputs
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects [get_ports scan_en]]] \
    -buffer_name scan_en_port -net_name scan_en_buffered

# the repairs after the clock tree rebuffered the port net and hung flops on it, so the
# port buffer and its input net are kept from every later repair
set_dont_touch [get_cells scan_en_port]
set_dont_touch [get_nets -of_objects [get_ports scan_en]]

global_placement -timing_driven -density $place_density

# placement repair, with -case_ports so that scan_en gets its buffer tree
estimate_parasitics -placement
repair_design -case_ports
global_connect

check_supplies 0
check_unconstrained
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

stage_save
