# nets of the tree from a clock port through buffers, inverters and clock gates, as a
# dict of net name and a pair: whether the net drives a cell of the tree, and the other
# input pins it reaches (the clock pins of registers, SRAMs and partitions)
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
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|s?lgcp)_\d+$} $master]} {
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
        dict set tree [$net getName] [list $drives_tree $pins]
    }
    return $tree
}

# kind of each net: trunk for a net that drives a buffer, inverter or clock gate,
# whatever else it reaches, leaf for one that drives clock pins only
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
