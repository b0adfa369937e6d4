source flow/common/stage.tcl
source flow/common/clock_nets.tcl
source flow/channel/config.tcl

# wire off the trunk layers may only reach into pins (a via stack and a jog of a few
# tracks), and narrower wire on them only taper into a pin, as the router writes it
set access_max 3.0
set taper_max 3.0

# the rule and its layers as the end-of-life constraints define them
set ::clock_tree_built 1
set ::env(STAGE_IN) $::env(CHECK_DB)
stage_open {slow} $sdc_func
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set rule_name $eol::trunk_rule
set trunk_layers $eol::trunk_layers
set failures 0
set report [open $::env(REPORT) w]

proc fail {text} {
    puts $::report "FAIL: $text"
    incr ::failures
}

# the rule itself: double width and spacing on the trunk layers
set rule [$block findNonDefaultRule $rule_name]
if {$rule eq "NULL"} {
    error "no non-default rule $rule_name in $::env(CHECK_DB)"
}
set rule_width {}
foreach layer_name $trunk_layers {
    set layer [$tech findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        fail "$rule_name has no width on $layer_name"
        continue
    }
    set width [$layer_rule getWidth]
    set spacing [$layer_rule getSpacing]
    dict set rule_width $layer_name $width
    puts $report [format "rule %s on %s: width %.2f um (%.1fx), spacing %.2f um (%.1fx)" $rule_name $layer_name \
        [expr {double($width) / $dbu}] [expr {double($width) / [$layer getWidth]}] \
        [expr {double($spacing) / $dbu}] [expr {double($spacing) / [$layer getSpacing]}]]
    if {$width < 2 * [$layer getWidth] || $spacing < 2 * [$layer getSpacing]} {
        fail "$rule_name is not at double width and spacing on $layer_name"
    }
}

# wires and supply shapes of every net on the trunk layers, in buckets of 10 um, for
# the gap between each trunk wire and its neighbours. via enclosures are left out
set bucket [expr {10 * $dbu}]
set neighbours [dict create]
proc add_neighbour {name layer box} {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $::bucket}]} {$bx <= $x1 / $::bucket} {incr bx} {
        for {set by [expr {$y0 / $::bucket}]} {$by <= $y1 / $::bucket} {incr by} {
            dict lappend ::neighbours "$layer,$bx,$by" [list $name {*}$box]
        }
    }
}
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni $trunk_layers} continue
            add_neighbour [$net getName] [[$shape getTechLayer] getName] \
                [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni $trunk_layers} continue
            add_neighbour [$net getName] [[$box getTechLayer] getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# nearest shape of another net to a trunk wire, in database units
proc nearest_gap {name layer x0 y0 x1 y1 reach} {
    set nearest [expr {double($reach)}]
    set reach [expr {int(ceil($reach))}]
    for {set bx [expr {($x0 - $reach) / $::bucket}]} {$bx <= ($x1 + $reach) / $::bucket} {incr bx} {
        for {set by [expr {($y0 - $reach) / $::bucket}]} {$by <= ($y1 + $reach) / $::bucket} {incr by} {
            if {![dict exists $::neighbours "$layer,$bx,$by"]} continue
            foreach other [dict get $::neighbours "$layer,$bx,$by"] {
                lassign $other other_name ox0 oy0 ox1 oy1
                if {$other_name eq $name} continue
                set dx [expr {max(0, $x0 - $ox1, $ox0 - $x1)}]
                set dy [expr {max(0, $y0 - $oy1, $oy0 - $y1)}]
                set gap [expr {$dx && $dy ? hypot($dx, $dy) : max($dx, $dy)}]
                set nearest [expr {min($nearest, $gap)}]
            }
        }
    }
    return $nearest
}
set rule_spacing [tcl::mathfunc::max {*}[lmap layer_name $trunk_layers {
    [$rule getLayerRule [$tech findLayer $layer_name]] getSpacing
}]]

puts $report [format "\n%-28s %-12s %9s %9s %9s %9s %9s %7s  %s" net rule Metal4 Metal5 double taper other gap result]
set nets [trunk_nets clk]
set mixed [mixed_trunk_nets clk]
set worst_other 0.0
set worst_taper 0.0
set worst_gap [expr {10.0 * $rule_spacing}]
foreach name $nets {
    set net [$block findNet $name]
    set net_rule [$net getNonDefaultRule]
    set net_rule [expr {$net_rule eq "NULL" ? "none" : [$net_rule getName]}]
    set length [dict create Metal4 0.0 Metal5 0.0 double 0.0 taper 0.0 other 0.0]
    set longest_other 0.0
    set longest_taper 0.0
    set gap [expr {10.0 * $rule_spacing}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set layer_name [[$shape getTechLayer] getName]
            set width [expr {min([$shape getDX], [$shape getDY])}]
            set segment [expr {double(max([$shape getDX], [$shape getDY])) / $dbu}]
            if {$layer_name in $trunk_layers} {
                dict set length $layer_name [expr {[dict get $length $layer_name] + $segment}]
                if {[dict exists $rule_width $layer_name] && $width >= [dict get $rule_width $layer_name]} {
                    dict set length double [expr {[dict get $length double] + $segment}]
                    set gap [expr {min($gap, [nearest_gap $name $layer_name [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] $gap])}]
                } else {
                    dict set length taper [expr {[dict get $length taper] + $segment}]
                    set longest_taper [expr {max($longest_taper, $segment)}]
                }
            } else {
                dict set length other [expr {[dict get $length other] + $segment}]
                set longest_other [expr {max($longest_other, $segment)}]
            }
        }
    }
    set worst_other [expr {max($worst_other, $longest_other)}]
    set worst_taper [expr {max($worst_taper, $longest_taper)}]
    set worst_gap [expr {min($worst_gap, $gap)}]
    set problems {}
    if {$net_rule ne $rule_name} {
        lappend problems "rule $net_rule"
    }
    if {[dict get $length double] <= 0} {
        lappend problems "no double-width wire on $trunk_layers"
    }
    if {$longest_other > $access_max} {
        lappend problems [format "%.1f um in one piece off %s" $longest_other [join $trunk_layers { and }]]
    }
    if {$gap < $rule_spacing} {
        lappend problems [format "another net %.2f um away" [expr {double($gap) / $dbu}]]
    }
    if {$longest_taper > $taper_max} {
        lappend problems [format "%.1f um in one piece narrower than the rule" $longest_taper]
    }
    if {[dict exists $mixed $name]} {
        lappend problems "reaches clock pins [join [dict get $mixed $name] { }]"
    }
    set result [expr {[llength $problems] ? "FAIL [join $problems {, }]" : "pass"}]
    if {[llength $problems]} {
        incr failures
    }
    puts $report [format "%-28s %-12s %9.1f %9.1f %9.1f %9.1f %9.1f %7.2f  %s" $name $net_rule \
        [dict get $length Metal4] [dict get $length Metal5] [dict get $length double] \
        [dict get $length taper] [dict get $length other] [expr {double($gap) / $dbu}] $result]
}
set summary [format "clock trunk: %d nets, %d failures; longest piece off the trunk layers %.1f um, narrower on them %.1f um; nearest other net %.2f um" \
    [llength $nets] $failures $worst_other $worst_taper [expr {double($worst_gap) / $dbu}]]
puts $report "\n$summary"
close $report
puts $summary
if {![llength $nets] || $failures} {
    error "clock trunk check failed"
}
