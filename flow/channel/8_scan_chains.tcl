source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/channel/config.tcl

stage_open {slow fast} $sdc_func
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# the scan flops with their places after global placement, spares aside
set flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[regexp {^sg13g2_sdfrbpq_\d+$} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}
set count [llength $flops]
set chains [llength [get_ports scan_in*]]
if {$chains != [llength [get_ports scan_out*]]} {
    error "[llength [get_ports scan_in*]] scan inputs against [llength [get_ports scan_out*]] scan outputs"
}
set length [expr {($count + $chains - 1) / $chains}]
if {$length > $scan_chain_max} {
    error "$count flops in $chains chains need $length a chain, over $scan_chain_max"
}

# the flops in columns from the spine westward, snaking north and south within each
# column, so that the order runs along one strip of the band at a time
proc snake_order {flops from_east} {
    set order [expr {$from_east ? "-decreasing" : "-increasing"}]
    set columns {}
    foreach flop $flops {
        dict lappend columns [expr {int([lindex $flop 1] / $::scan_column_width)}] $flop
    }
    set ordered {}
    set down 1
    foreach column [lsort -integer $order [dict keys $columns]] {
        set members [dict get $columns $column]
        set direction [expr {$down ? "-decreasing" : "-increasing"}]
        lappend ordered {*}[lsort -real $direction -index 2 $members]
        set down [expr {!$down}]
    }
    return $ordered
}

set gate_master [[ord::get_db] findMaster sg13g2_and2_1]

# each chain takes a band of the rows, leaves the spine edge along its northern half
# and comes back along its southern half, so that both of its ends lie near the pins
set by_height [lsort -real -decreasing -index 2 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $by_height [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $band] / 2}]
    set north [lrange $band 0 [expr {$half - 1}]]
    set south [lrange $band $half end]
    set ordered [concat [snake_order $north 1] [snake_order $south 0]]

    # scan_in[n] to the first flop, each flop's output to the next one's scan input
    set previous [[[$block findBTerm "scan_in\[$chain\]"] getNet] getName]
    foreach flop $ordered {
        set inst [lindex $flop 0]
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect [$block findNet $previous]
        set previous [[[$inst findITerm Q] getNet] getName]
    }

    # the output buffer of scan_out[n] takes the last flop in place of its tie cell,
    # through an AND with the scan enable. the last flop of a chain may have no reset,
    # and the gate holds scan_out low in mode func from reset on
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer [[$port_net getFirstOutput] getInst]
    set buffer_input [$buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
        odb::dbNet_destroy $tie_net
    }

    # the gate beside the output buffer, enabled from the last flop's leaf of the scan_en tree
    set gate [odb::dbInst_create $block $gate_master scan_out_gate$chain]
    $gate setLocation {*}[$buffer getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect [$block findNet $previous]
    [$gate findITerm B] connect [[[lindex $ordered end 0] findITerm SCE] getNet]
    set gated_net [odb::dbNet_create $block scan_out_gated$chain]
    [$gate findITerm X] connect $gated_net
    $buffer_input connect $gated_net
    puts "scan chain $chain: [llength $ordered] flops, scan_in\[$chain\] to scan_out\[$chain\] through [$gate getName]"
}

# a buffer at each scan input, which buffer_ports passed over while it drove nothing
foreach port [get_ports scan_in*] {
    set name [get_full_name $port]
    regexp {\[(\d+)\]} $name -> chain
    insert_buffer -buffer_cell sg13g2_buf_1 -net [get_full_name [get_nets -of_objects $port]] \
        -buffer_name scan_in_port$chain -net_name scan_in_buffered$chain
}

# the scan_en tree, now with the gates on it. scan_en is held by case analysis in every
# mode, which keeps its nets out of every later repair, so the case is lifted for this one
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
check_unconstrained
report_worst_slack -max -digits 3
report_tns -digits 3

stage_save
