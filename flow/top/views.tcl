source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/top/config.tcl

# the kit's libraries and the partition's timing view of each corner
proc top_libraries {} {
    stage_libraries $::corners
    foreach corner $::corners {
        lassign [dict get $::kit_corners $corner] cells
        read_liberty -corner $corner $::partition_views/${::partition}_$cells.lib
    }
}

proc top_open {} {
    top_libraries
    read_db $::env(STAGE_IN)
    stage_constraints $::sdc_func
    set_routing_layers -signal $::signal_layers
}

# the spine's extent in database units, from its rows
proc spine_box {} {
    set block [ord::get_db_block]
    set boxes [lmap row [$block getRows] {$row getBBox}]
    if {![llength $boxes]} {
        error "no rows"
    }
    return [list \
        [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
        [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

# a report into the stage's folder
proc top_report {name args} {
    with_output_to_variable text {
        {*}$args
    }
    set channel [open $::env(STAGE_DIR)/$name.rpt w]
    puts -nonewline $channel $text
    close $channel
}
