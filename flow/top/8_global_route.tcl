source flow/top/views.tcl
source flow/common/clock_nets.tcl

set ::clock_tree_built 1
top_open_modes
hook_trunk_layers [trunk_nets clk] $clock_layers
set block [ord::get_db_block]
set folder $::env(STAGE_DIR)

# the partition's abstract states no antenna areas, so the checker cannot see a long
# top wire into a partition input, nor one from a partition output into a top gate.
# each such pin and gate gets a diode beside it, in the spine's rows so that it joins
# the band it lies in, once before the first route and again for the nets that the
# repairs split off
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_reach 50000
proc has_diode {net x y} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne $::antenna_diode} continue
        lassign [[$iterm getInst] getLocation] diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $::diode_reach} {
            return 1
        }
    }
    return 0
}
proc partition_diodes {} {
    set block [ord::get_db_block]
    lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
    set width [$::diode_master getWidth]
    set added 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::partition} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pins [expr {[$iterm isInputSignal] ? [list $iterm] : [lmap load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                if {[[[$load getInst] getMaster] getName] eq $::antenna_diode} continue
                set load
            }]}]
            foreach pin $pins {
                lassign [$pin getAvgXY] found x y
                set x [expr {max($spine_x0, min($x, $spine_x1 - $width))}]
                if {[has_diode $net $x $y]} continue
                set diode [odb::dbInst_create $block $::diode_master "partition_diode_[incr ::diodes]"]
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                incr added
            }
        }
    }
    puts "antenna diodes at the partitions: $added added"
}
set diodes 0
partition_diodes
band_adopt
detailed_placement
global_connect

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
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
partition_diodes
band_adopt
detailed_placement
global_connect
global_route -congestion_report_file $folder/congestion_repaired.rpt -verbose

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
