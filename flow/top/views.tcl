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

# the kit's views of a corner with the partition's
proc top_corner_libs {corner} {
    lassign [dict get $::kit_corners $corner] cells
    return [concat [kit_libs $corner] [list $::partition_views/${::partition}_$cells.lib]]
}

# both modes, each in a scene for each corner, so that repairs see the shift paths too
# SPEF, where given, holds the routed layout's parasitics at the one corner given: they
# are read before the constraints of both modes, whose port budgets count from the
# register nearest the mean clock arrival of the tree as those parasitics time it
proc top_open_modes {{corners {}} {spef {}}} {
    if {![llength $corners]} {
        set corners $::corners
    }
    if {$spef ne "" && [llength $corners] != 1} {
        error "parasitics are read at one corner, not at $corners"
    }
    stage_libraries $corners
    foreach corner $corners {
        lassign [dict get $::kit_corners $corner] cells
        read_liberty -corner $corner $::partition_views/${::partition}_$cells.lib
    }
    read_db $::env(STAGE_IN)
    set modes [list func $::sdc_func shift $::sdc_shift]
    if {$spef ne ""} {
        dict for {mode sdc} $modes {
            set_mode $mode
            define_scene ${mode}_$corners -mode $mode -liberty [top_corner_libs $corners]
        }
        read_spef $spef
        dict for {mode sdc} $modes {
            set_mode $mode
            stage_constraints $sdc $mode
        }
    } else {
        dict for {mode sdc} $modes {
            set_mode $mode
            foreach corner $corners {
                define_scene ${mode}_$corner -mode $mode -liberty [top_corner_libs $corner]
            }
            stage_constraints $sdc $mode
        }
    }
    set_mode func
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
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

# cells of no band that lie in a band's box join that band. the legalizer keeps cells
# of no group out of every band, so buffers that placement or repair left in a band
# would otherwise pile up in a strip along its edge
proc band_adopt {} {
    set block [ord::get_db_block]
    set adopted 0
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        set boxes [$region getBoundaries]
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
            if {[$inst getPlacementStatus] ni {PLACED}} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach area $boxes {
                if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
                    $group addInst $inst
                    incr adopted
                    break
                }
            }
        }
    }
    puts "bands: $adopted cells of no band joined the band they lie in"
}
