source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/common/clock_nets.tcl
source flow/channel/config.tcl

set modes [dict create func $sdc_func shift $sdc_shift]
stage_open_modes {slow fast} $modes
set_routing_layers -signal $signal_layers -clock $trunk_layers
estimate_parasitics -placement

# one tree from clk through the ten clock gates. leaf clusters stay within the kit's
# fanout limit of 8, and the skew bound keeps the tree from trading skew for slack
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -apply_ndr none
report_cts

# trunk nets, from the root to the last buffer before the leaves, get the rule of double
# width and spacing and the trunk layers
set trunk [trunk_nets clk]
foreach net $trunk {
    assign_ndr -ndr $eol::trunk_rule -net $net
}
puts "clock trunk nets under $eol::trunk_rule: [llength $trunk]"

# port budgets follow the tree from here on
set ::clock_tree_built 1
dict for {mode sdc} $modes {
    stage_constraints $sdc $mode
}
estimate_parasitics -placement
report_clock_skew -digits 3

# the grade's SRAM clocks, then the constraints again for the mean arrival
if {$sram_clock_schedule} {
    source flow/channel/sram_clock.tcl
    dict for {mode sdc} $modes {
        stage_constraints $sdc $mode
    }
    estimate_parasitics -placement
    report_clock_skew -digits 3
}

# in mode shift every register is a port register, so a leaf that the tree left far
# ahead of the registers' mean gets one buffer more, and its nets above become trunk nets
if {$leaf_trim_fraction > 0} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set limit [expr {$leaf_trim_fraction * 0.02 * [get_property [get_clocks clk] period]}]
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_memory] || [string match spare_* [get_full_name $cell]]} continue
        lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
    set early {}
    foreach entry $arrivals {
        lassign $entry pin arrival
        if {$arrival < $mean - $limit} {
            set net [get_nets -of_objects $pin]
            dict set early [get_full_name $net] $net
        }
    }
    set index 0
    dict for {name net} $early {
        insert_buffer -buffer_cell $leaf_trim_buffer -load_pins [get_pins -of_objects $net -filter "direction == input"] \
            -buffer_name leaf_trim_$index -net_name leaf_trim_net_$index
        incr index
    }
    foreach net [trunk_nets clk] {
        if {[[$block findNet $net] getNonDefaultRule] eq "NULL"} {
            assign_ndr -ndr $eol::trunk_rule -net $net
        }
    }
    puts [format "leaf trim: mean arrival %.3f ns, %d leaves more than %.3f ns ahead of it buffered" \
        $mean [dict size $early] $limit]
}

# setup first, then hold in both modes and at both corners, with the margin that the
# SRAM inputs need
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_supplies
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -violators -digits 3

stage_save
