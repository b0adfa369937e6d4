source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/channel/config.tcl

stage_open {slow fast} $sdc_func
set_routing_layers -signal $signal_layers

estimate_parasitics -placement
repair_timing -setup

# timing-driven placement strings buffers and inverter pairs behind tie cells, whose
# long nets into unused reset pins break the data transition limit at sign-off. each
# pin behind such a chain gets a tie cell of its own beside it instead. the spare ties
# are passed over, or the spare inverter and buffer behind them would go as chain cells
set block [ord::get_db_block]
set tie_pins {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set chain_cells {}
set chained_pins {}
foreach tie [$block getInsts] {
    set master [[$tie getMaster] getName]
    if {![dict exists $tie_pins $master] || [string match spare_* [$tie getName]]} continue
    set queue [list [list [[$tie findITerm [dict get $tie_pins $master]] getNet] [expr {$master eq "sg13g2_tiehi"}] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net value depth
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
                lappend chain_cells $inst
                set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
                lappend queue [list [$output getNet] [expr {$kind eq "inv" ? !$value : $value}] [expr {$depth + 1}]]
            } elseif {$depth > 0} {
                lappend chained_pins [list $iterm $value]
            }
        }
    }
}
set chain_cells [lsort -unique $chain_cells]

foreach entry $chained_pins {
    lassign $entry iterm value
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set name "tie_[incr untied]"
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $tie setLocation {*}[[$iterm getInst] getLocation]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $net
    [$tie findITerm [dict get $tie_pins $master]] connect $net
}
foreach inst $chain_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}

# ties left without a load
foreach tie [$block getInsts] {
    set master [[$tie getMaster] getName]
    if {![dict exists $tie_pins $master]} continue
    set net [[$tie findITerm [dict get $tie_pins $master]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
puts "tie chains: [llength $chain_cells] buffers and inverters removed, [llength $chained_pins] pins tied anew"
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_supplies
check_unconstrained
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

stage_save
