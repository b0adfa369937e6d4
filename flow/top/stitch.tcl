# the top's chains, each from its scan_in pin on the north edge through one column of
# the spine's flops, north to south, to its scan_out pin on the south edge. spare flops
# stay off the chains
set flops [lmap inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}]
set flops [lsort -integer -index 1 $flops]
set port_buffer [[ord::get_db] findMaster sg13g2_buf_1]
set port_gate [[ord::get_db] findMaster sg13g2_and2_1]
set total [llength $flops]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$scan_first_port + $chain}]
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    set members [lsort -integer -decreasing -index 2 [lrange $flops $first $last]]

    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $port_net
    }

    # the port had no load when the ports were buffered, so it gets its buffer here,
    # at the head of the chain and in its band
    set head [lindex $members 0 0]
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$port"]
    $buffer setLocation {*}[$head getLocation]
    $buffer setPlacementStatus PLACED
    if {[$head getGroup] ne "NULL"} {
        [$head getGroup] addInst $buffer
    }
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$port"]
    [$buffer findITerm X] connect $previous
    foreach entry $members {
        set flop [lindex $entry 0]
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$flop findITerm Q] getNet]
    }

    # the RTL ties the port low through a buffer, which now takes the last flop
    set driver NULL
    foreach iterm [[$scan_out getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "scan_out\[$port\] has no buffer to take the chain"
    }
    set input [$driver findITerm A]
    set constant [$input getNet]
    $input disconnect
    if {[llength [$constant getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$constant getITerms] 0] getInst]
        odb::dbNet_destroy $constant
    }

    # an AND with the scan enable between the last flop and the buffer holds the port
    # low in mode func, since the last flop may have no reset. the gate sits at the
    # buffer and takes the enable from the last flop's own net
    set tail [lindex $members end 0]
    set gate [odb::dbInst_create $block $port_gate "scan_out_gate_$port"]
    $gate setLocation {*}[$driver getLocation]
    $gate setPlacementStatus PLACED
    if {[$driver getGroup] ne "NULL"} {
        [$driver getGroup] addInst $gate
    }
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$tail findITerm SCE] getNet]
    set gated [odb::dbNet_create $block "scan_out_gated_$port"]
    [$gate findITerm X] connect $gated
    $input connect $gated
    puts "stitch: chain from scan_in\[$port\] to scan_out\[$port\], [llength $members] flops, through [$gate getName]"
}
