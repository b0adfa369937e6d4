# SRAM clock schedule of the 160 MHz grade, sourced by the clock tree stage once the tree is
# built and the constraints follow it. each SRAM's clock pin moves to an earlier net of its
# own branch, through buffers of its own, so that the read path gains what the macro's input
# side can give. no register is moved, so the mean arrival that the port budgets count from
# stays where it is

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set report [open $::env(STAGE_DIR)/sram_clock.rpt w]

proc worst_slack {side args} {
    set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        error "no $side path [join $args]"
    }
    set worst 1e9
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc clock_arrival {pin} {
    estimate_parasitics -placement
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# nets of the branch above a clock pin, up to the port, the first clock gate or the first
# inverter, above which a tap would take the other edge
proc branch_nets {net} {
    set nets {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
        lappend nets $net
    }
    return $nets
}

# buffers from the tap net to the clock pin, the first at the tap point
proc build_chain {name tap clock_pin count} {
    set target [pin_location $clock_pin]
    set nearest {}
    foreach iterm [$tap getITerms] {
        set location [pin_location $iterm]
        set distance [expr {abs([lindex $location 0] - [lindex $target 0]) + abs([lindex $location 1] - [lindex $target 1])}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance {*}$location]
        }
    }
    lassign $nearest distance x0 y0
    lassign $target x1 y1
    set created {}
    set net $tap
    for {set stage 0} {$stage < $count} {incr stage} {
        set inst [odb::dbInst_create $::block $::buffer_master ${name}_buffer_$stage]
        set fraction [expr {double($stage) / $count}]
        $inst setLocation [expr {int($x0 + $fraction * ($x1 - $x0))}] [expr {int($y0 + $fraction * ($y1 - $y0))}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $::block ${name}_clock_$stage]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
        lappend created $inst $net
    }
    $clock_pin disconnect
    $clock_pin connect $net
    return $created
}

proc remove_chain {created clock_pin old_net} {
    $clock_pin disconnect
    $clock_pin connect $old_net
    foreach {inst net} $created {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# buffers and nets of the old branch that now drive nothing
proc remove_unloaded {net} {
    while {1} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                return
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        set above [[$inst findITerm A] getNet]
        puts $::report "  removed [$inst getName] and [$net getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
    }
}

# the registers' mean clock arrival, which the port budgets count from. the spare flops
# are clocked by a tie cell, so they have no arrival
proc register_mean_arrival {} {
    estimate_parasitics -placement
    set arrivals [lmap pin [all_registers -clock_pins -edge_triggered] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_memory] || [string match spare_* [get_full_name $cell]]} continue
        get_property $pin arrival_max_rise
    }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set mean_before [register_mean_arrival]

puts $report [format "%-26s %8s %8s %8s %8s %8s %8s" sram captures read input "out hold" "in hold" target]
set srams [lsort [lmap inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    $inst getName
}]]
set index 0
foreach name $srams {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm A_CLK]
    set outputs [get_pins $name/A_DOUT*]
    set inputs [lmap iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "A_CLK"} continue
        get_pins $name/[[$iterm getMTerm] getName]
    }]

    # both sides of the macro: the read path and its hold, the setup and hold at its inputs
    set captures [lsort -unique [lmap path [find_timing_paths -from $outputs -path_delay max \
        -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        get_full_name [get_property [get_property $path endpoint] instance]
    }]]
    set read [worst_slack max -from $outputs]
    set read_hold [worst_slack min -from $outputs]
    set input [worst_slack max -to $inputs]
    set input_hold [worst_slack min -to $inputs]

    # half of what the input side keeps over the read path, and no more than the read path
    # needs for its margin
    set target [expr {min(($input - $read) / 2.0, $sram_clock_read_margin - $read)}]
    set target [expr {max(0.0, min($target, $read_hold - $sram_clock_hold_keep))}]
    puts $report [format "%-26s %8d %8.3f %8.3f %8.3f %8.3f %8.3f" $name [llength $captures] $read $input \
        $read_hold $input_hold $target]

    # every tap on the branch and every chain length, each timed; the nearest offset stands
    set old_net [$clock_pin getNet]
    set before [clock_arrival $name/A_CLK]
    set best {}
    foreach tap [branch_nets $old_net] {
        set loads [llength [lmap iterm [$tap getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set iterm
        }]]
        if {$loads >= $sram_clock_max_fanout} {
            puts $report [format "  tap %-24s has %d loads, none more" [$tap getName] $loads]
            continue
        }
        for {set count 1} {$count <= $sram_clock_chain_max} {incr count} {
            set created [build_chain sram_$index $tap $clock_pin $count]
            set offset [expr {$before - [clock_arrival $name/A_CLK]}]
            remove_chain $created $clock_pin $old_net
            set error [expr {abs($offset - $target)}]
            puts $report [format "  tap %-24s %d buffers: offset %6.3f" [$tap getName] $count $offset]
            if {$best eq "" || $error < [lindex $best 0] - 0.005} {
                set best [list $error [$tap getName] $count]
            }
        }
    }
    lassign $best error tap_name count
    set created [build_chain sram_$index [$block findNet $tap_name] $clock_pin $count]
    foreach {buffer net} $created {
        set_dont_touch [$buffer getName]
    }
    remove_unloaded $old_net
    set after [clock_arrival $name/A_CLK]
    puts $report [format "  chosen: tap %s, %d buffers, arrival %.3f to %.3f ns, offset %.3f ns for %.3f" \
        $tap_name $count $before $after [expr {$before - $after}] $target]
    incr index
}

# the chains' inner nets drive buffers, so they are trunk nets
foreach net [trunk_nets clk] {
    if {[[$block findNet $net] getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr $eol::trunk_rule -net $net
    }
}
puts $report [format "registers' mean clock arrival %.4f ns before the schedule, %.4f ns after" \
    $mean_before [register_mean_arrival]]
close $report
puts [exec cat $::env(STAGE_DIR)/sram_clock.rpt]
