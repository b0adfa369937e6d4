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

# the router keeps the trunk rule's spacing along parallel runs but not always between
# corners. a trunk net that comes too near another net is routed again, with a supply
# shape blocked out by the spacing and a signal net routed again as well
set rule [[ord::get_db_block] findNonDefaultRule $eol::trunk_rule]
set faults [trunk_spacing_faults clk $eol::trunk_layers $rule]
if {[llength $faults]} {
    set block [ord::get_db_block]
    set blockages {}
    set nets {}
    foreach fault $faults {
        lassign $fault trunk layer_name other box
        puts "eco: $trunk on $layer_name too near $other at $box"
        lappend nets $trunk
        set other_net [$block findNet $other]
        if {[$other_net isSpecial]} {
            set layer [[ord::get_db_tech] findLayer $layer_name]
            set spacing [[$rule getLayerRule $layer] getSpacing]
            lassign $box x0 y0 x1 y1
            lappend blockages [odb::dbObstruction_create $block $layer [expr {$x0 - $spacing}] \
                [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
        } else {
            lappend nets $other
        }
    }
    global_route -start_incremental
    foreach name [lsort -unique $nets] {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $folder/route_drc.rpt -verbose 1
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    if {[file size $folder/route_drc.rpt]} {
        error "the router left violations, see $folder/route_drc.rpt"
    }
    set faults [trunk_spacing_faults clk $eol::trunk_layers $rule]
    if {[llength $faults]} {
        error "[llength $faults] trunk wires still too near another net, such as [lindex $faults 0]"
    }
}
set antennas [check_antennas -report_file $folder/antenna.rpt]
if {$antennas} {
    error "$antennas antenna violations after the eco"
}
report_routed

check_placement -verbose
check_supplies
stage_save
