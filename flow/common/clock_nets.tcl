# clock pins of hardened partitions, as MASTER/PIN. behind such a pin the clock passes the
# partition's own root buffer, buffers and clock gates before it reaches any register or
# SRAM, so in the whole hierarchy the net that reaches the pin lies inside the tree,
# between the root and the last buffer before the leaves: the tree goes on through it
set ::clock_partition_pins {epe_channel/clk}

# nets of the tree from a clock port through buffers, inverters, clock gates and the
# clock pins of hardened partitions, as a dict of net name and a triple: whether the net
# drives the tree on (a cell of the tree or a partition's clock pin), the other input
# pins it reaches (the clock pins of registers and SRAMs), and the partitions' clock
# pins it reaches
proc clock_tree {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no clock port $port"
    }
    set tree {}
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $tree [$net getName]]} continue
        set drives_tree 0
        set pins {}
        set partition_pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {"$master/[[$iterm getMTerm] getName]" in $::clock_partition_pins} {
                set drives_tree 1
                lappend partition_pins [$iterm getName]
            } elseif {[regexp {^sg13g2_(buf|inv|s?lgcp)_\d+$} $master]} {
                set drives_tree 1
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend pins [$iterm getName]
            }
        }
        dict set tree [$net getName] [list $drives_tree $pins $partition_pins]
    }
    return $tree
}

# kind of each net: trunk for a net that drives a buffer, inverter, clock gate or a
# partition's clock pin, whatever else it reaches, leaf for one that drives the clock
# pins of registers and SRAMs only
proc clock_nets {port} {
    set kinds {}
    dict for {net loads} [clock_tree $port] {
        dict set kinds $net [expr {[lindex $loads 0] ? "trunk" : "leaf"}]
    }
    return $kinds
}

proc trunk_nets {port} {
    set nets {}
    dict for {net kind} [clock_nets $port] {
        if {$kind eq "trunk"} {
            lappend nets $net
        }
    }
    return $nets
}

# trunk nets that also reach a clock pin, as a dict of net name and those pins. such a
# pin takes its clock from the trunk ahead of the leaf buffers, so the trunk checks fail
# the net rather than pass it over
proc mixed_trunk_nets {port} {
    set mixed {}
    dict for {net loads} [clock_tree $port] {
        lassign $loads drives_tree pins
        if {$drives_tree && [llength $pins]} {
            dict set mixed $net $pins
        }
    }
    return $mixed
}

# wires and supply shapes of every net on the given layers, and the metal fill as a net
# of its own, in buckets of 10 um, for the gap between a trunk wire and its neighbours.
# via enclosures are left out
proc layer_shapes {layers} {
    set block [ord::get_db_block]
    set ::shape_bucket [expr {10 * [$block getDbUnitsPerMicron]}]
    set owners {}
    set fill {}
    foreach box [$block getFills] {
        set rect [$box getRect]
        if {[[$box getTechLayer] getName] in $layers} {
            lappend fill [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    lappend owners (fill) $fill
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set boxes {}
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set iterator [odb::dbWireShapeItr]
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ni $layers} continue
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni $layers} continue
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend owners [$net getName] $boxes
    }
    set shapes [dict create]
    foreach {name boxes} $owners {
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            for {set bx [expr {$x0 / $::shape_bucket}]} {$bx <= $x1 / $::shape_bucket} {incr bx} {
                for {set by [expr {$y0 / $::shape_bucket}]} {$by <= $y1 / $::shape_bucket} {incr by} {
                    dict lappend shapes "$layer,$bx,$by" [list $name $x0 $y0 $x1 $y1]
                }
            }
        }
    }
    return $shapes
}

# nearest shape of another net to a box, within reach, as its gap in database units
# (corners apart by their diagonal), the net's name and the shape
proc nearest_shape {shapes name layer x0 y0 x1 y1 reach} {
    set nearest [list [expr {double($reach)}] {} {}]
    set reach [expr {int(ceil($reach))}]
    for {set bx [expr {($x0 - $reach) / $::shape_bucket}]} {$bx <= ($x1 + $reach) / $::shape_bucket} {incr bx} {
        for {set by [expr {($y0 - $reach) / $::shape_bucket}]} {$by <= ($y1 + $reach) / $::shape_bucket} {incr by} {
            if {![dict exists $shapes "$layer,$bx,$by"]} continue
            foreach other [dict get $shapes "$layer,$bx,$by"] {
                lassign $other other_name ox0 oy0 ox1 oy1
                if {$other_name eq $name} continue
                set dx [expr {max(0, $x0 - $ox1, $ox0 - $x1)}]
                set dy [expr {max(0, $y0 - $oy1, $oy0 - $y1)}]
                set gap [expr {$dx && $dy ? hypot($dx, $dy) : max($dx, $dy)}]
                if {$gap < [lindex $nearest 0]} {
                    set nearest [list $gap $other_name [lrange $other 1 end]]
                }
            }
        }
    }
    return $nearest
}

# trunk wires of the rule's width that lie nearer another net than the rule's spacing,
# as a list of the trunk net, the layer and the other net with its shape
proc trunk_spacing_faults {port layers rule} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set shapes [layer_shapes $layers]
    set faults {}
    set shape [odb::dbShape]
    foreach name [trunk_nets $port] {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} continue
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {[$layer getName] ni $layers} continue
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL" || min([$shape getDX], [$shape getDY]) < [$layer_rule getWidth]} continue
            set spacing [$layer_rule getSpacing]
            lassign [nearest_shape $shapes $name [$layer getName] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] $spacing] gap other box
            if {$gap < $spacing} {
                lappend faults [list $name [$layer getName] $other $box]
            }
        }
    }
    return [lsort -unique $faults]
}
