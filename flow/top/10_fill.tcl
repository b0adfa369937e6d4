source flow/top/views.tcl

set ::clock_tree_built 1
top_open
set block [ord::get_db_block]
set folder $::env(STAGE_DIR)

# a diode beside each gate pin whose net the sign-off's antenna check fails on the routed
# layout, which this tool's own check passed (net4476 read 265 there and 194 here), and
# those nets routed again
set violations {}
set channel [open $::env(ANTENNA_NETS)]
while {[gets $channel line] >= 0} {
    if {[llength $line] == 2} {
        lappend violations $line
    }
}
close $channel
puts "antenna nets from the routed layout: [llength $violations]"
if {[llength $violations]} {
    lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
    set diode_master [[ord::get_db] findMaster $antenna_diode]
    global_route -start_incremental
    set count 0
    set touched {}
    foreach violation $violations {
        lassign $violation net_name pin_name
        set net [$block findNet $net_name]
        set iterm [$block findITerm $pin_name]
        if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net} {
            error "no pin $pin_name on net $net_name"
        }
        set box [$iterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, $spine_x0), $spine_x1 - [$diode_master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, $spine_y0), $spine_y1 - [$diode_master getHeight])}]
        set diode [odb::dbInst_create $block $diode_master antenna_eco_$count]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend touched $net
        incr count
    }
    band_adopt
    detailed_placement
    global_connect
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    lassign [split $signal_layers -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $folder/route_drc.rpt -verbose 1
    puts "antenna diodes placed: $count, violations left by this tool's check: [check_antennas -report_file $folder/antenna.rpt]"
}

# the bands only steer placement, and are left out of the final layout because the
# sign-off's legality check stops on them
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# plain fill cells only, because the kit's decap cells break rule M1.b
filler_placement $fill_cells
global_connect

# metal fill by the kit's filler rules. on Metal2 and Metal4, where the spine's bus
# takes every other track, it keeps only the rules' 0.42 um from other metal, which is
# the clock trunk rule's spacing too, so that the 800 um windows over the spine reach
# their minimum
density_fill -rules flow/top/fill.json
report_fill

check_placement -verbose
check_supplies
stage_save
