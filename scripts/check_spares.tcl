source flow/common/kit.tcl
source flow/common/spares.tcl

foreach name {CHECK_DB LEVEL REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare check: $name is not set"
    }
}
switch -- $::env(LEVEL) {
    epe_channel {source flow/channel/config.tcl}
    epe_top {source flow/top/config.tcl}
    default {error "spare check: no level $::env(LEVEL)"}
}
if {![file isfile $::env(CHECK_DB)]} {
    error "spare check: no file $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set report [open $::env(REPORT) w]

proc fail {text} {
    puts $::report "FAIL: $text"
    incr ::failures
}

proc microns {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# the roles of a cluster and the master of each
set roles [list tiehi $spare_high]
foreach {role master} $spare_mix {
    lappend roles $role $master tie_$role $spare_low
}

# cluster number and role of a spare, or nothing for a name of another form
proc parse_spare {name} {
    if {![regexp {^spare_(\d{2})_(\w+)$} $name -> digits role] || ![dict exists $::roles $role]} {
        return {}
    }
    list [scan $digits %d] $role
}

# spares by cluster and role
set clusters {}
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    lappend spares $inst
    set parsed [parse_spare $name]
    if {![llength $parsed]} {
        fail "$name: a spare name that is not spare_CLUSTER_ROLE of a known role"
        continue
    }
    lassign $parsed cluster role
    if {[[$inst getMaster] getName] ne [dict get $roles $role]} {
        fail "$name is a [[$inst getMaster] getName], not a [dict get $roles $role]"
    }
    if {[dict exists $clusters $cluster $role]} {
        fail "$name: role $role twice in cluster $cluster"
    }
    dict set clusters $cluster $role $inst
}
if {![llength $spares]} {
    close $report
    error "spare check: no spare cells in $::env(CHECK_DB)"
}
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]

# every cluster complete
set complete {}
foreach cluster [lsort -integer [dict keys $clusters]] {
    set missing [lmap role [dict keys $roles] {
        if {[dict exists $clusters $cluster $role]} continue
        set role
    }]
    if {[llength $missing]} {
        fail [format "cluster %02d incomplete, without %s" $cluster [join $missing {, }]]
    } else {
        lappend complete $cluster
    }
}

# each spare fixed and kept from repair, each input on a tie net of its own cluster, the
# flops' resets high and all else low, and no output with a load
set tie_nets {}
set listed {}
foreach inst $spares {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "$name is [$inst getPlacementStatus], not FIXED"
    }
    if {![$inst isDoNotTouch]} {
        fail "$name is not dont_touch"
    }
    set parsed [parse_spare $name]
    if {![llength $parsed]} continue
    lassign $parsed cluster role
    set master [$inst getMaster]
    set nets {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[string match tie* $role]} {
                if {$net ne "NULL"} {
                    lappend nets [$net getName]
                }
                continue
            }
            if {$net eq "NULL"} continue
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads} {
                fail "$name/$pin drives [expr {$loads == 1 ? "1 load" : "$loads loads"}] on [$net getName]"
            }
            continue
        }
        if {$pin ni [spare_inputs $master]} continue
        if {$net eq "NULL"} {
            fail "$name/$pin is on no net"
            continue
        }
        lappend nets [$net getName]
        set tie [expr {$pin in $spare_high_pins ? "tiehi" : "tie_$role"}]
        set drivers [lmap other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            [$other getInst] getName
        }]
        set tied [expr {$drivers eq [list [spare_name $cluster $tie]] && ![llength [$net getBTerms]]}]
        if {!$tied} {
            fail "$name/$pin is on [$net getName], driven by [expr {[llength $drivers] ? [join $drivers {, }] : "no cell"}], not by [spare_name $cluster $tie]"
        } else {
            dict set tie_nets [$net getName] $cluster
        }
    }

    dict set listed $name [list [[$inst getMaster] getName] [microns [lindex [$inst getLocation] 0]] \
        [microns [lindex [$inst getLocation] 1]] [$inst getOrient] [format %02d $cluster] [join [lsort -unique $nets] ,]]

    # a spare flop on a chain takes its scan data from another cell or passes its own on
    if {[string match flop* $role]} {
        set scan_data [[$inst findITerm SCD] getNet]
        set chained [expr {$scan_data eq "NULL" || [$scan_data getFirstOutput] eq "NULL"
            || [[[$scan_data getFirstOutput] getInst] getName] ne [spare_name $cluster tie_$role]}]
        set output [[$inst findITerm Q] getNet]
        if {$output ne "NULL"} {
            foreach other [$output getITerms] {
                if {[[$other getMTerm] getName] eq "SCD"} {
                    set chained 1
                }
            }
        }
        if {$chained} {
            fail "$name is on a scan chain"
        }
    }
}

# each tie net holds the pins of its own cluster alone and is kept from repair
dict for {net_name cluster} $tie_nets {
    set net [$block findNet $net_name]
    if {![$net isDoNotTouch]} {
        fail "tie net $net_name is not dont_touch"
    }
    foreach iterm [$net getITerms] {
        if {![string match [spare_name $cluster *] [[$iterm getInst] getName]]} {
            fail "tie net $net_name of cluster [format %02d $cluster] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}

# centre of each complete cluster
set centres {}
foreach cluster $complete {
    set boxes [lmap inst [dict values [dict get $clusters $cluster]] {$inst getBBox}]
    dict set centres $cluster [list \
        [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2.0}]]
}

# every other standard cell within reach of a complete cluster, from centre to centre
set worst 0.0
set worst_cell ""
set worst_cluster ""
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    incr cells
    lassign [centre [$inst getBBox]] x y
    set nearest ""
    dict for {cluster point} $centres {
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set nearest_cluster $cluster
        }
    }
    if {$nearest eq ""} break
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
        set worst_cluster $nearest_cluster
    }
}
set worst_um [expr {$worst / $dbu}]
if {![dict size $centres]} {
    fail "no complete cluster"
} elseif {!$cells} {
    fail "no standard cells besides the spares"
} elseif {$worst_um > $spare_reach} {
    fail [format "%s lies %.1f um from the nearest complete cluster (%02d), over %.0f um" $worst_cell $worst_um \
        $worst_cluster $spare_reach]
}

# in the partition, each unit cluster's distance from the mean place of its unit's
# registers, within the search distance of the cluster's placement. an incomplete cluster
# has failed above
set unit_lines {}
if {$::env(LEVEL) eq "epe_channel"} {
    set cluster [expr {$spare_columns * $spare_rows}]
    foreach place $spare_places {
        lassign $place unit
        if {[lsearch -exact $complete $cluster] >= 0} {
            set result [spare_unit_distance $block $cluster $unit $spare_search]
            if {![llength $result]} {
                fail [format "unit cluster %02d: no registers of %s" $cluster $unit]
            } else {
                lassign $result ok line
                lappend unit_lines $line
                if {!$ok} {
                    fail $line
                }
            }
        }
        incr cluster
    }
}

# utilization of the core by cells and macros, fill and decap aside, with and without
# the spares
set area {all 0.0 spares 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    dict set area all [expr {[dict get $area all] + $cell_area}]
    if {[string match spare_* [$inst getName]]} {
        dict set area spares [expr {[dict get $area spares] + $cell_area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set with [expr {100.0 * [dict get $area all] / $core_area}]
set without [expr {100.0 * ([dict get $area all] - [dict get $area spares]) / $core_area}]

# the list, then the figures and the verdict
puts $report [format "%-22s %-18s %9s %9s %-6s %-8s %s" instance cell x y orient cluster "tie nets"]
dict for {name entry} $listed {
    lassign $entry master x y orient cluster nets
    puts $report [format "%-22s %-18s %9s %9s %-6s %-8s %s" $name $master $x $y $orient $cluster $nets]
}
set reach [expr {$worst_cell eq "" ? "no reach" : [format "worst reach %.1f um of %.0f (%s to cluster %02d)" \
    $worst_um $spare_reach $worst_cell $worst_cluster]}]

foreach line $unit_lines {
    puts $report $line
    puts "spares: $line"
}
set summary [format "spares: %d clusters, %d complete, %d cells of %.1f um2; utilization %.2f%% with the spares, %.2f%% without; %s; %d failures" \
    [dict size $clusters] [llength $complete] [llength $spares] [expr {[dict get $area spares] / $dbu / $dbu}] \
    $with $without $reach $failures]
puts $report "\n$summary"
close $report
puts $summary

if {$failures} {
    error "spare check failed, see $::env(REPORT)"
}

# the hand-off list: instance, cell, lower-left corner and orientation, cluster, tie nets
if {[info exists ::env(LIST)] && $::env(LIST) ne ""} {
    set channel [open $::env(LIST) w]
    puts $channel "# instance cell x_um y_um orientation cluster tie_nets"
    dict for {name entry} $listed {
        puts $channel [join [concat $name $entry] " "]
    }
    close $channel
}
