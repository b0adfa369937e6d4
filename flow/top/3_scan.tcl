source flow/top/views.tcl

top_open

# every flop of the top becomes its scan twin of the same drive. until the chains are
# stitched after global placement, each scan input takes the flop's own output, so a
# shift holds the state, and every scan enable takes scan_en
set block [ord::get_db_block]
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
puts "scan: [llength $flops] flops swapped to their scan twins"

# no register of the top is left without scan
set plain {}
foreach register [all_registers -cells] {
    set inst [$block findInst [get_full_name $register]]
    if {[[$inst getMaster] isBlock]} continue
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "[llength $plain] registers without scan, such as [lrange $plain 0 4]"
}

stage_save
