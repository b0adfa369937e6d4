source flow/common/clock_nets.tcl

set trunk_layers {Metal4 Metal5}

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_access_length [expr {$row_height / double($dbu)}]

# every trunk net from the clk port to the last buffer before the leaves, the nets into
# the partitions' clk pins included (the partitions' own trees go on behind them): its
# rule, and its wire length by layer and width. a wire off the trunk layers, or narrower than
# twice the layer's width, may only be a piece of pin access no longer than a row is
# high: a via landing or the taper that the router leaves at a cell's pin
set channel [open $::env(REPORT) w]
puts $channel [format "%-28s %-12s %-10s %8s %10s" net rule layer "width um" "length um"]
set nets [trunk_nets clk]
set mixed [mixed_trunk_nets clk]
set failed {}

# each partition's clock pin must hang on a trunk net
set tree [clock_tree clk]
set partition_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {"[[$inst getMaster] getName]/[[$iterm getMTerm] getName]" in $::clock_partition_pins} {
            lappend partition_pins [$iterm getName]
        }
    }
}
if {![llength $partition_pins]} {
    error "no partition clock pins found"
}
set on_trunk {}
foreach name $nets {
    foreach pin [lindex [dict get $tree $name] 2] {
        dict set on_trunk $pin $name
    }
}
foreach pin $partition_pins {
    if {![dict exists $on_trunk $pin]} {
        lappend failed "$pin is on no trunk net"
    }
}
set wire_total 0.0
set access_total 0.0
foreach name $nets {
    set net [$block findNet $name]
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
    if {$rule eq "NULL"} {
        lappend failed "$name has no non-default rule"
    }
    if {[dict exists $mixed $name]} {
        lappend failed "$name reaches clock pins [join [dict get $mixed $name] { }]"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend failed "$name is not routed"
        continue
    }
    set lengths {}
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set length [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
        set full [expr {[$layer getName] in $trunk_layers && $width >= 2 * [$layer getWidth]}]
        if {$full} {
            set wire_total [expr {$wire_total + $length}]
        } elseif {$length <= $pin_access_length} {
            set access_total [expr {$access_total + $length}]
        } else {
            lappend failed [format "%s has %.2f um on %s at %.2f um" $name $length [$layer getName] \
                [expr {$width / double($dbu)}]]
        }
        set key [list [$layer getName] [expr {$width / double($dbu)}]]
        if {![dict exists $lengths $key]} {
            dict set lengths $key 0.0
        }
        dict set lengths $key [expr {[dict get $lengths $key] + $length}]
    }
    foreach key [lsort [dict keys $lengths]] {
        lassign $key layer width
        puts $channel [format "%-28s %-12s %-10s %8.2f %10.2f" $name $rule_name $layer $width [dict get $lengths $key]]
    }
}

# the rule's spacing from every other net and from the fill
set rules [lsort -unique [lmap name $nets {
    set rule [[$block findNet $name] getNonDefaultRule]
    if {$rule eq "NULL"} continue
    set rule
}]]
foreach rule $rules {
    foreach fault [trunk_spacing_faults clk $trunk_layers $rule] {
        lassign $fault name layer other box
        if {[[$block findNet $name] getNonDefaultRule] ne $rule} continue
        lappend failed [format "%s is nearer than the rule's spacing to %s on %s at (%s)" $name $other $layer \
            [join [lmap value $box {format %.2f [expr {$value / double($dbu)}]}] { }]]
    }
}

puts $channel ""
set summary [format "trunk nets: %d, %d of them into %d partition clock pins, %.1f um on Metal4 and Metal5 at double width, %.1f um of pin access in pieces of at most %.2f um, %d faults" \
    [llength $nets] [llength [lsort -unique [dict values $on_trunk]]] [dict size $on_trunk] $wire_total $access_total $pin_access_length [llength $failed]]
puts $channel $summary
foreach fault $failed {
    puts $channel "FAIL: $fault"
}
close $channel
puts $summary

if {[llength $nets] == 0} {
    error "no trunk nets found"
}
if {[llength $failed]} {
    error "[llength $failed] trunk faults, such as [lindex $failed 0]"
}
