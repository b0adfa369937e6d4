# clock nets from a clock port through buffers, inverters and clock gates, as a dict of
# net name and kind: trunk for a net that reaches no register or macro clock pin, leaf
# for one that does
proc clock_nets {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no clock port $port"
    }
    set kinds {}
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $kinds [$net getName]]} continue
        set kind trunk
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|s?lgcp)_\d+$} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                set kind leaf
            }
        }
        dict set kinds [$net getName] $kind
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
