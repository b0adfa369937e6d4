source flow/top/views.tcl

foreach lef [kit_lefs] {
    read_lef $lef
}
read_lef $partition_views/$partition.lef
top_libraries
read_verilog $::env(STAGE_IN)
link_design $design
stage_constraints $sdc_func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# die from the partition outline and the spine
set partitions [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    set inst
}]
if {[llength $partitions] != 4} {
    error "four $partition instances expected, [llength $partitions] found"
}
set master [[lindex $partitions 0] getMaster]
set part_w [expr {[$master getWidth] / double($dbu)}]
set part_h [expr {[$master getHeight] / double($dbu)}]

# margins, channel and spine on the top's track pitches, 0.48 um across the spine and
# 0.42 um along it, so that the partitions' pins meet the top's tracks
proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}
set margin_x [snap $margin_x 0.48]
set spine_width [snap $spine_width 0.48]
set margin_y [snap $margin_y 0.42]
set channel_height [snap $channel_height 0.42]
set die_w [expr {2 * $part_w + $spine_width + 2 * $margin_x}]
set die_h [expr {2 * $part_h + $channel_height + 2 * $margin_y}]
set spine_x0 [expr {$margin_x + $part_w}]
set spine_x1 [expr {$spine_x0 + $spine_width}]
puts [format "floorplan: partition %.2f x %.2f um, die %.2f x %.2f um, spine x %.2f to %.2f um" \
    $part_w $part_h $die_w $die_h $spine_x0 $spine_x1]

# the partitions must lie inside the core, so it reaches past them
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_space $core_space [expr {$die_w - $core_space}] [expr {$die_h - $core_space}]]

# tracks on the cells' grid: 0.48 um along rows, 0.42 um across them
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# west column in R0, east column mirrored, so that every pin edge faces the spine
set north_y [expr {$margin_y + $part_h + $channel_height}]
foreach inst $partitions {
    set name [$inst getName]
    switch -- $name {
        u_ch0 {set x $margin_x; set y $north_y; set orient R0}
        u_ch1 {set x $spine_x1; set y $north_y; set orient MY}
        u_ch2 {set x $margin_x; set y $margin_y; set orient R0}
        u_ch3 {set x $spine_x1; set y $margin_y; set orient MY}
        default {error "no place for partition $name"}
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
check_macros

# rows in the spine alone, a halo clear of the partitions' pins
cut_rows -halo_width_x $spine_halo -halo_width_y 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $spine_x0 * $dbu || [$box xMax] > $spine_x1 * $dbu} {
        odb::dbRow_destroy $row
    }
}
puts "floorplan: [llength [$block getRows]] rows in the spine"

# the channels between the partitions of a column hold no cells
set channel_y0 [expr {$margin_y + $part_h}]
foreach x0 [list $margin_x $spine_x1] {
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($channel_y0 * $dbu)}] \
        [expr {round(($x0 + $part_w) * $dbu)}] [expr {round(($channel_y0 + $channel_height) * $dbu)}]
}

source flow/top/pins.tcl

stage_save
