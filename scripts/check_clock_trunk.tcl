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

set neighbours [layer_shapes $trunk_layers]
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
    set gap_owner {}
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
                    lassign [nearest_shape $neighbours $name $layer_name [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] $gap] nearest nearest_name
                    if {$nearest < $gap} {
                        set gap $nearest
                        set gap_owner $nearest_name
                    }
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
        lappend problems [format "%s %.2f um away" [expr {$gap_owner eq "(fill)" ? "fill" : "another net"}] \
            [expr {double($gap) / $dbu}]]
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
