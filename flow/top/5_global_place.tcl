source flow/top/views.tcl

top_open
set block [ord::get_db_block]
lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1

# scan flops named for each register or instance in the list, each of which must have
# some, spares aside
proc flops_named {stems} {
    set found {}
    foreach stem $stems {
        set pattern "^[string map {. {[./]}} $stem](\[^A-Za-z0-9_\]|\$)"
        set matched [lmap inst [[ord::get_db_block] getInsts] {
            if {![regexp $pattern [$inst getName]] || [string match spare_* [$inst getName]]} continue
            if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
            set inst
        }]
        if {![llength $matched]} {
            error "no flop of $stem"
        }
        lappend found {*}$matched
    }
    return $found
}

# a band's cells: its flops, each gate that drives a flop and nothing else, and each
# port buffer behind a flop; cells outside every band are kept out of them all
proc band_cells {flops} {
    set cells $flops
    foreach flop $flops {
        set data [[$flop findITerm D] getNet]
        set loads [lmap iterm [$data getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
        foreach iterm [$data getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [llength $loads] == 1 && ![llength [$data getBTerms]]
                && ![[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]} {
                lappend cells $driver
            }
        }
        foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
            set load [$iterm getInst]
            if {$load eq $flop || ![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
            set out [[$load findITerm X] getNet]
            if {$out ne "NULL" && [llength [$out getBTerms]]} {
                lappend cells $load
            }
        }
    }
    return [lsort -unique $cells]
}

# the gates between the given flops' data inputs and the registers, ports or partition
# pins that feed them
proc logic_cone {flops} {
    set cells {}
    set seen {}
    set queue [lmap flop $flops {$flop findITerm D}]
    while {[llength $queue]} {
        set queue [lassign $queue input]
        set net [$input getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            lappend cells $driver
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal]} {
                    lappend queue $pin
                }
            }
        }
    }
    return [lsort -unique $cells]
}

# a region across the spine from y_edge, deep enough for its cells at the density given
proc make_band {name cells y_edge direction density} {
    upvar spine_x0 x0 spine_x1 x1
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set depth [expr {int(ceil($area / $density / ($x1 - $x0)))}]
    if {$direction eq "down"} {
        set y0 [expr {$y_edge - $depth}]
        set y1 $y_edge
    } else {
        set y0 $y_edge
        set y1 [expr {$y_edge + $depth}]
    }
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "place: %s holds %d cells in y %.1f to %.1f um" $name [llength $cells] \
        [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    return [list $y0 $y1]
}

# port buffers first, so that they join the bands of their registers
buffer_ports

# port registers in bands at their pins; the decoders and the run control just below
# the north band, beside the north partitions' inputs
set north [band_cells [flops_named {mk_q mk_tag_q rst_n_q u_bus.north_q}]]
set south [band_cells [flops_named {sh_data_q sh_run_q sh_err_q u_bus.south_q}]]
# the decoders' own logic joins their band too: left outside, it piled up along the
# band's south edge and closed the vertical tracks there
set control_flops [flops_named {u_dec0 u_dec1 u_dec2 u_dec3 u_run}]
set control [band_cells $control_flops]
foreach inst [logic_cone $control_flops] {
    if {$inst ni $north && $inst ni $south} {
        lappend control $inst
    }
}
set control [lsort -unique $control]

# the buffers of ports that lead only to or from partition pins (the partitions' scan
# chains) join the band at their pins too. placed freely, they sat beside the partition
# pins, 800 um from their ports, and the timing view gave those ports a lumped wire
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set buffers [lmap iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
        $iterm getInst
    }]
    if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} continue
    set buffer [lindex $buffers 0]
    set far [expr {[$bterm getIoType] eq "INPUT" ? "X" : "A"}]
    set far_net [[$buffer findITerm $far] getNet]
    set others [lmap iterm [$far_net getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        set iterm
    }]
    if {![llength $others]} continue
    set partition_only 1
    foreach iterm $others {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set partition_only 0
        }
    }
    if {!$partition_only} continue
    if {[$bterm getIoType] eq "INPUT"} {
        lappend north $buffer
    } else {
        lappend south $buffer
    }
}

lassign [make_band north_ports $north $spine_y1 down $band_density] north_y0
make_band south_ports $south $spine_y0 up $band_density
make_band control $control $north_y0 down $control_density

global_placement -density $place_density
band_adopt

source flow/top/stitch.tcl

global_connect
check_supplies 0

stage_save
