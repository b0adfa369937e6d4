# sourced after the mode's own derates, also more than once or after the constraints
# are read anew, and ages each derate in force exactly once

namespace eval eol {
    variable aging 1.05
    variable data_transition 0.8
    variable clock_transition 0.4
    variable trunk_rule clock_trunk
    variable trunk_layers {Metal4 Metal5}
    if {![info exists applied]} {
        variable applied {}
    }
}

# late cell derates in force, as {options value objects}, as the timer writes them back,
# those on single cells too. a reader that can't write them (the synthesis tool's)
# takes the global one from timing_derate_late, which the calling constraints set
# beside their own set_timing_derate
proc eol::late_cell_derates {} {
    if {[info commands write_sdc] eq ""} {
        if {![info exists ::timing_derate_late]} {
            error "eol_derate: this reader cannot report the derates in force; set timing_derate_late"
        }
        return [list [list {} $::timing_derate_late {}]]
    }
    set channel [file tempfile path eol_derate.sdc]
    close $channel
    write_sdc -digits 6 $path
    set channel [open $path]
    set text [read $channel]
    close $channel
    file delete $path
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^set_timing_derate ((?:-\S+ )+)(\S+) ?(.*)$} $line -> options value objects]} {
            continue
        }
        if {"-late" ni $options || "-net_delay" in $options || "-cell_check" in $options} {
            continue
        }
        lappend found [list [lsearch -all -inline -not -exact $options -cell_delay] $value $objects]
    }
    return $found
}

proc eol::age {} {
    variable aging
    variable applied
    foreach entry [late_cell_derates] {
        lassign $entry options value objects
        set key [list $options $objects]
        if {[dict exists $applied $key] && abs([dict get $applied $key] - $value) < 1e-5} {
            continue
        }
        set aged [expr {$value * $aging}]
        set_timing_derate {*}$options -cell_delay $aged {*}[uplevel #0 [list subst $objects]]
        dict set applied $key $aged
    }
}

# double width and spacing on the trunk layers, single elsewhere
proc eol::define_trunk_rule {} {
    variable trunk_rule
    variable trunk_layers
    if {[info commands create_ndr] eq "" || [info commands ord::get_db_block] eq ""} {
        return
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block findNonDefaultRule $trunk_rule] ne "NULL"} {
        return
    }
    set widths {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend widths [$layer getName] [expr {[$layer getName] in $trunk_layers ? "*2" : "*1"}]
        }
    }
    create_ndr -name $trunk_rule -width $widths -spacing $widths
}

eol::age
set_max_transition $eol::data_transition [current_design]
set_max_transition -clock_path $eol::clock_transition [all_clocks]
eol::define_trunk_rule
