# one spare cluster: each logic cell by role, all of them cells that the design uses.
# every input of a logic cell is held low by a tielo of its own, and the flops' resets
# high by one tiehi of the cluster
set spare_mix {
    flop0 sg13g2_sdfrbpq_1
    flop1 sg13g2_sdfrbpq_1
    nand0 sg13g2_nand2_1
    nand1 sg13g2_nand2_1
    nor0 sg13g2_nor2_1
    nor1 sg13g2_nor2_1
    and sg13g2_and2_1
    or sg13g2_or2_1
    xor sg13g2_xor2_1
    mux sg13g2_mux2_1
    aoi sg13g2_a22oi_1
    inv sg13g2_inv_1
    buf sg13g2_buf_4
}
set spare_low sg13g2_tielo
set spare_high sg13g2_tiehi
set spare_high_pins {RESET_B}

proc spare_name {cluster role} {
    format "spare_%02d_%s" $cluster $role
}

# input signal pins of a master, clock pins included
proc spare_inputs {master} {
    lmap mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
        $mterm getName
    }
}

# the cells of a cluster in rows of about equal width: each logic cell beside its tie,
# the tiehi beside the first flop, the widest groups first, each into the narrowest row
proc spare_rows {count} {
    set db [ord::get_db]
    set groups {}
    foreach {role master} $::spare_mix {
        set group [list $role $master tie_$role $::spare_low]
        if {$role eq "flop0"} {
            lappend group tiehi $::spare_high
        }
        set width 0
        foreach {name cell} $group {
            incr width [[$db findMaster $cell] getWidth]
        }
        lappend groups [list $width $group]
    }
    set rows [lrepeat $count {0 {}}]
    foreach entry [lsort -integer -decreasing -index 0 $groups] {
        lassign $entry width group
        set narrowest 0
        for {set row 1} {$row < $count} {incr row} {
            if {[lindex $rows $row 0] < [lindex $rows $narrowest 0]} {
                set narrowest $row
            }
        }
        lassign [lindex $rows $narrowest] used cells
        lset rows $narrowest [list [expr {$used + $width}] [concat $cells $group]]
    }
    return $rows
}

proc spare_overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            return 1
        }
    }
    return 0
}

# the rows' lower edges in order, and each row's extent, site width and orientation
proc spare_row_table {} {
    set table {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend table [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] \
            [$box yMax]]
    }
    return $table
}

# boxes that no spare may cover: every placed instance with its halo, and every
# placement blockage
proc spare_obstacles {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# the cells' places for a cluster whose rows start at the row of index first, centred
# on x, or an empty list where a row is missing, too short or taken
proc spare_layout {rows table bottoms first x obstacles} {
    set db [ord::get_db]
    set places {}
    foreach row $rows {
        lassign $row width cells
        set bottom [lindex $bottoms $first]
        if {$bottom eq ""} {
            return {}
        }
        set fitted ""
        foreach segment [dict get $table $bottom] {
            lassign $segment x_min x_max site orient top
            set x0 [expr {$x_min + round(($x - $width / 2.0 - $x_min) / double($site)) * $site}]
            if {$x0 >= $x_min && $x0 + $width <= $x_max} {
                set fitted [list $x0 $orient $top]
                break
            }
        }
        if {$fitted eq ""} {
            return {}
        }
        lassign $fitted x0 orient top
        if {[spare_overlaps [list $x0 $bottom [expr {$x0 + $width}] $top] $obstacles]} {
            return {}
        }
        foreach {role master} $cells {
            lappend places [list $role $master $x0 $bottom $orient]
            incr x0 [[$db findMaster $master] getWidth]
        }
        incr first
    }
    return $places
}

# the first row of a cluster of count rows whose middle lies nearest y
proc spare_first_row {bottoms table count y} {
    set best 0
    set best_distance ""
    for {set first 0} {$first + $count <= [llength $bottoms]} {incr first} {
        set last [lindex $bottoms [expr {$first + $count - 1}]]
        set top [lindex [dict get $table $last] 0 4]
        set distance [expr {abs(([lindex $bottoms $first] + $top) / 2.0 - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $first
            set best_distance $distance
        }
    }
    return $best
}

# a cluster at each place {name x y} in um, at the nearest legal place within search um
# where the place itself is taken. each cell is fixed and, with its tie nets, kept from
# every repair. a line for each cluster goes to the log and into report
proc spare_clusters {places row_count search report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set rows [spare_rows $row_count]
    set table [spare_row_table]
    set bottoms [lsort -integer [dict keys $table]]
    set pitch_y [expr {[lindex $bottoms 1] - [lindex $bottoms 0]}]
    set pitch_x [expr {4 * [lindex [dict get $table [lindex $bottoms 0]] 0 2]}]
    set obstacles [spare_obstacles]
    set channel [open $report w]
    puts $channel [format "%-8s %-10s %17s %17s %8s" cluster place target placed moved]

    set cluster 0
    foreach place $places {
        lassign $place label x_um y_um
        set x [expr {round($x_um * $dbu)}]
        set y [expr {round($y_um * $dbu)}]
        set first [spare_first_row $bottoms $table $row_count $y]
        set layout [spare_layout $rows $table $bottoms $first $x $obstacles]

        # where the place is taken, the nearest free one, rows and sites alike
        set taken [expr {![llength $layout]}]
        if {$taken} {
            set reach [expr {round($search * $dbu)}]
            set candidates {}
            for {set dy [expr {-$reach / $pitch_y}]} {$dy <= $reach / $pitch_y} {incr dy} {
                for {set dx [expr {-$reach / $pitch_x}]} {$dx <= $reach / $pitch_x} {incr dx} {
                    lappend candidates [list [expr {hypot($dx * $pitch_x, $dy * $pitch_y)}] $dx $dy]
                }
            }
            foreach candidate [lsort -real -index 0 $candidates] {
                lassign $candidate distance dx dy
                if {$distance > $reach} break
                set layout [spare_layout $rows $table $bottoms [expr {$first + $dy}] \
                    [expr {$x + $dx * $pitch_x}] $obstacles]
                if {[llength $layout]} break
            }
        }
        if {![llength $layout]} {
            close $channel
            error "spare cluster $cluster ($label): no free place within $search um of $x_um $y_um"
        }

        # cells, tie nets and the extent of the cluster
        set names {}
        set box {}
        foreach entry $layout {
            lassign $entry role master cell_x cell_y orient
            set inst [odb::dbInst_create $block [$db findMaster $master] [spare_name $cluster $role]]
            $inst setOrient $orient
            $inst setLocation $cell_x $cell_y
            $inst setPlacementStatus FIRM
            dict set names $role $inst
            set inst_box [$inst getBBox]
            set corners [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
            if {![llength $box]} {
                set box $corners
            }
            set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] \
                [expr {min([lindex $box 1], [lindex $corners 1])}] \
                [expr {max([lindex $box 2], [lindex $corners 2])}] \
                [expr {max([lindex $box 3], [lindex $corners 3])}]]
        }
        lappend obstacles $box

        set high [odb::dbNet_create $block [spare_name $cluster reset_tied]]
        [[dict get $names tiehi] findITerm L_HI] connect $high
        foreach {role master} $::spare_mix {
            set net [odb::dbNet_create $block [spare_name $cluster ${role}_tied]]
            [[dict get $names tie_$role] findITerm L_LO] connect $net
            set inst [dict get $names $role]
            foreach pin [spare_inputs [$inst getMaster]] {
                [$inst findITerm $pin] connect [expr {$pin in $::spare_high_pins ? $high : $net}]
            }
        }

        set centre_x [expr {([lindex $box 0] + [lindex $box 2]) / 2.0 / $dbu}]
        set centre_y [expr {([lindex $box 1] + [lindex $box 3]) / 2.0 / $dbu}]
        set moved [expr {hypot($centre_x - $x_um, $centre_y - $y_um)}]
        set line [format "%-8s %-10s %8.2f %8.2f %8.2f %8.2f %8.2f" [format %02d $cluster] $label $x_um $y_um \
            $centre_x $centre_y $moved]
        if {$taken} {
            append line "  moved, the place was taken"
        }
        puts $channel $line
        puts "spares: $line"
        incr cluster
    }
    close $channel

    set_dont_touch [get_cells spare_*]
    set_dont_touch [get_nets spare_*]
    puts "spares: $cluster clusters, [llength [get_cells spare_*]] cells"
}

# the centres of a grid of columns by rows over a box given in database units, in um
proc spare_grid {box columns rows label} {
    lassign $box x0 y0 x1 y1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set places {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend places [list $label \
                [expr {($x0 + ($column + 0.5) * ($x1 - $x0) / double($columns)) / $dbu}] \
                [expr {($y0 + ($row + 0.5) * ($y1 - $y0) / double($rows)) / $dbu}]]
        }
    }
    return $places
}

# the spare flops taken out of the block, each with its master, place and nets, to be
# put back by spare_flops_restore. dont_touch is lifted from them and their nets first,
# because odb refuses to change a pin of either
proc spare_flops_remove {} {
    set block [ord::get_db_block]
    set saved {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_\d+_flop\d+$} [$inst getName]]} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            $net setDoNotTouch 0
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
        lappend saved [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    return $saved
}

proc spare_flops_restore {saved} {
    set block [ord::get_db_block]
    foreach entry $saved {
        lassign $entry name master location orient pins
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
        foreach {pin net_name} $pins {
            [$inst findITerm $pin] connect [$block findNet $net_name]
        }
    }
    foreach entry $saved {
        lassign $entry name master location orient pins
        foreach {pin net_name} $pins {
            [$block findNet $net_name] setDoNotTouch 1
        }
        [$block findInst $name] setDoNotTouch 1
    }
    puts "spares: [llength $saved] spare flops back in place"
}

# the distance of a unit cluster from the mean place of its unit's registers, those whose
# names begin with UNIT and a dot: a line for the report, and whether it lies within
# LIMIT um. the cluster's centre is the middle of its cells' extent. nothing where the
# cluster has no cells or the unit no registers
proc spare_unit_distance {block cluster unit limit} {
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    set sx 0.0
    set sy 0.0
    set registers 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match [spare_name $cluster *] $name]} {
            lappend boxes [$inst getBBox]
        } elseif {[[$inst getMaster] isSequential] && [string match $unit.* $name]} {
            set box [$inst getBBox]
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
            incr registers
        }
    }
    if {![llength $boxes] || !$registers} {
        return {}
    }
    set cx [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
        + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2.0 / $dbu}]
    set cy [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2.0 / $dbu}]
    set mx [expr {$sx / $registers / $dbu}]
    set my [expr {$sy / $registers / $dbu}]
    set distance [expr {hypot($cx - $mx, $cy - $my)}]
    list [expr {$distance <= $limit}] [format \
        "unit cluster %02d of %s at (%.1f, %.1f) um, %.1f um from the mean of its %d registers at (%.1f, %.1f), at most %.0f" \
        $cluster $unit $cx $cy $distance $registers $mx $my $limit]
}
