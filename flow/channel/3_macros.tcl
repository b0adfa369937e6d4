source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/channel/config.tcl

stage_open {slow fast} $sdc_func

# instances of one macro in name order, of which the first goes north
proc macros_of {master} {
    set names [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $master"] {get_full_name $cell}]]
    if {[llength $names] != 2} {
        error "expected two instances of $master, found [llength $names]"
    }
    return $names
}

set shapes [macros_of $shape_master]
set banks [macros_of $desc_master]
proc size_of {master} {
    set cell [[ord::get_db] findMaster $master]
    list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]
}
lassign [size_of $shape_master] shape_width shape_height
lassign [size_of $desc_master] desc_width desc_height

set gap [expr {$die_width - $shape_width - $desc_width}]
if {$gap < 0 || $gap > $macro_gap_max} {
    error "gap between the macros of a row is $gap um, outside 0 to $macro_gap_max"
}

# shape copies at the west end, descriptor banks at the spine end, both rows flush with
# the die's ends. the north row is upright and the south row mirrored, so that the
# pins on each macro's bottom edge face the logic band between the rows
set spine_x [expr {$die_width - $desc_width}]
place_macro -macro_name [lindex $shapes 0] -location [list 0 [expr {$die_height - $shape_height}]] \
    -orientation R0 -exact
place_macro -macro_name [lindex $banks 0] -location [list $spine_x [expr {$die_height - $desc_height}]] \
    -orientation R0 -exact
place_macro -macro_name [lindex $shapes 1] -location {0 0} -orientation MX -exact
place_macro -macro_name [lindex $banks 1] -location [list $spine_x 0] -orientation MX -exact
check_macros

# the kit has no tap or end cells, so rows are only cut, keeping the halo free of cells
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

stage_save
