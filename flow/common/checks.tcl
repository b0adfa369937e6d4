# what check_setup finds, less the pins of spare cells: a spare flop's clock is tied low,
# so it belongs to no clock. a finding left without pins is dropped, and one with fewer
# is counted again
proc setup_findings {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
    }
    set findings {}
    foreach line [split [string trim $text] \n] {
        if {[regexp {^\s+(\S+)} $line -> name]} {
            lset findings end 1 [expr {[lindex $findings end 1] + 1}]
            if {![string match spare_* $name]} {
                lset findings end 2 end+1 $line
            }
        } elseif {$line ne ""} {
            lappend findings [list $line 0 {}]
        }
    }
    set kept {}
    foreach finding $findings {
        lassign $finding head count items
        if {$count && ![llength $items]} continue
        if {$count} {
            regsub {\d+} $head [llength $items] head
        }
        lappend kept $head {*}$items
    }
    return [expr {[llength $kept] ? "[join $kept \n]\n" : ""}]
}

proc check_unconstrained {} {
    set text [setup_findings]
    puts -nonewline $text
    if {[string trim $text] ne ""} {
        error "check_setup finds unconstrained, unclocked or looped points"
    }
}

# every macro inside the core, on the manufacturing grid, fixed and apart from the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] {
        if {![$inst isBlock]} continue
        set inst
    }]
    if {![llength $macros]} {
        error "no macro found"
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
                && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
    }
}

# every supply pin on a supply net; with a legal placement also each supply net in one
# piece, since cells off the rails are cut off from it
proc check_supplies {{legal 1}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins are not on a supply net"
    }
    foreach net [$block getNets] {
        if {$legal && [$net getSigType] in {POWER GROUND}} {
            check_power_grid -net [$net getName]
        }
    }
}

# fill area on each layer, which must not be empty where the rules name the layer
proc report_fill {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
    set area [dict create]
    set count [dict create]
    foreach fill [$block getFills] {
        set box [$fill getRect]
        set layer [[$fill getTechLayer] getName]
        dict incr count $layer
        set value [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
        dict set area $layer [expr {([dict exists $area $layer] ? [dict get $area $layer] : 0.0) + $value}]
    }
    if {[dict size $area] == 0} {
        error "no fill in [$block getName]"
    }
    foreach layer [dict keys $area] {
        puts [format "fill %-10s %7d shapes %10.0f um2 %6.2f%% of the die" $layer [dict get $count $layer] \
            [dict get $area $layer] [expr {100.0 * [dict get $area $layer] / $die_area}]]
    }
}
