# every flop becomes its scan twin of the same drive. until the chains are stitched
# each scan input takes the flop's own output, so a shift holds the state, and every
# scan enable takes scan_en
proc scan_swap {block} {
    set scan_enable [[$block findBTerm scan_en] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_dfrbpq_\d+$} $master]} {
            lappend flops $inst
        } elseif {[regexp {^sg13g2_(s?df|dl)} $master]} {
            error "[$inst getName] is a $master, which has no scan twin here"
        }
    }

    foreach inst $flops {
        set name [$inst getName]
        regsub {^sg13g2_dfrbpq_} [[$inst getMaster] getName] sg13g2_sdfrbpq_ twin
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set pins [[$iterm getMTerm] getName] $net
            }
        }
        if {![dict exists $pins Q]} {
            error "$name drives nothing"
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
        dict for {pin net} $pins {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SCD] connect [dict get $pins Q]
        [$scan_flop findITerm SCE] connect $scan_enable
    }
    return [llength $flops]
}
