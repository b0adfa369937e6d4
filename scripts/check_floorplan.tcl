source flow/common/kit.tcl
source flow/channel/config.tcl
source scripts/utilization_band.tcl

set top_signal_layer Metal5
set supply_pin_layer TopMetal1

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {ok text} {
    if {$ok} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr ::failures
    }
}

source scripts/open_items.tcl

proc layer_number {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# utilization of the core by cells and macros, fill and decap aside, in the band of scan
# stitching
lassign [utilization_band stitched] target tolerance band_source
lassign [core_utilization $block] utilization cell_um2 macro_um2
set core_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set core_width [ord::dbu_to_microns [$core dx]]
set rows [expr {[ord::dbu_to_microns [$core dy]] / $row_height}]
set fitting_rows [expr {($cell_um2 + $macro_um2) / ($target / 100.0) / $core_width / $row_height}]
puts [format "info: utilization band %.2f +- %.2f at scan stitching, from %s" $target $tolerance $band_source]
item_result utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "utilization %.2f%% at scan stitching against %.2f%% +- %.2f (cells %.0f um2, macros %.0f um2, core %.0f um2 of %.0f rows; %.1f rows would give %.2f%%)" \
        $utilization $target $tolerance $cell_um2 $macro_um2 $core_um2 $rows $fitting_rows $target]

# shape copies at the west end, descriptor banks at the east end, the north row upright
# and the south row mirrored so that their pins face the logic band
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
result [expr {[llength $macros] == 4}] "[llength $macros] macros"
set rows {north {} south {}}
foreach inst $macros {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set north [expr {[$box yMax] == [$die yMax]}]
    set south [expr {[$box yMin] == [$die yMin]}]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    result [expr {$status in {FIRM LOCKED}}] "$name is fixed ($status)"
    if {$north} {
        result [expr {$orient eq "R0"}] "$name on the north edge, $orient with its pins facing south"
        dict lappend rows north $inst
    } elseif {$south} {
        result [expr {$orient eq "MX"}] "$name on the south edge, $orient with its pins facing north"
        dict lappend rows south $inst
    } else {
        result 0 "$name lies on neither the north nor the south edge"
    }
    if {$master eq $shape_master} {
        result [expr {[$box xMin] == [$die xMin]}] "$name ($master) flush with the west end"
    } elseif {$master eq $desc_master} {
        result [expr {[$box xMax] == [$die xMax]}] "$name ($master) flush with the spine end"
    } else {
        result 0 "$name is a $master, which the floorplan does not place"
    }
}
dict for {side insts} $rows {
    if {[llength $insts] != 2} {
        result 0 "the $side row holds [llength $insts] macros"
        continue
    }
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts] west east
    set gap [ord::dbu_to_microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    result [expr {$gap >= 0 && $gap <= $macro_gap_max}] "gap in the $side row $gap um, at most $macro_gap_max"
}

# no row and no cell within the halo of a macro
set halo_x [ord::microns_to_dbu $macro_halo_x]
set halo_y [ord::microns_to_dbu $macro_halo_y]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
            incr intruders
        }
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || [$other getPlacementStatus] eq "NONE"} continue
        set obox [$other getBBox]
        if {[$obox xMin] < $x1 && [$obox xMax] > $x0 && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] "$intruders rows or cells within the macro halo of $macro_halo_x by $macro_halo_y um"

# signal pins on the spine (east) edge, inputs north of the clock and outputs south of
# it, each group in the order of the settings, and the clock on its own layer
set clock_y ""
set input_ys {}
set output_ys {}
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set layer ""
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
        }
    }
    if {[$box xMax] != [$die xMax]} {
        incr misplaced
        puts "  $name is not on the east edge"
    }
    if {$name eq "clk"} {
        result [expr {$layer eq $clock_pin_layer}] "clock pin on $layer"
        set clock_y [$box yCenter]
    } elseif {[layer_number $layer] > [layer_number $top_signal_layer]} {
        incr misplaced
        puts "  $name is on $layer"
    }
    if {[$bterm getIoType] eq "INPUT" && $name ne "clk"} {
        lappend input_ys [list $name [$box yCenter]]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        lappend output_ys [list $name [$box yCenter]]
    }
}
result [expr {$misplaced == 0}] "$misplaced signal pins off the east edge or above $top_signal_layer"
set lowest_input [tcl::mathfunc::min {*}[lmap pair $input_ys {lindex $pair 1}]]
set highest_output [tcl::mathfunc::max {*}[lmap pair $output_ys {lindex $pair 1}]]
result [expr {$clock_y ne "" && $lowest_input > $clock_y && $highest_output < $clock_y}] \
    "inputs north of the clock pin, outputs south of it"

# each listed group follows the one before, bits in rising order, from north to south
proc in_order {pairs groups} {
    set expected {}
    foreach group $groups {
        set bits [lsearch -all -inline -regexp [lmap pair $pairs {lindex $pair 0}] "^${group}(\\\[\\d+\\\])?\$"]
        foreach name [lsort -dictionary $bits] {
            lappend expected $name
        }
    }
    set actual [lmap pair [lsort -integer -decreasing -index 1 $pairs] {lindex $pair 0}]
    expr {$expected eq $actual}
}
result [in_order $input_ys $input_order] "inputs in the order $input_order"
result [in_order $output_ys $output_order] "outputs in the order $output_order"

# supply pins on the top layer of the grid
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            dict set supply_layers [[$shape getTechLayer] getName] 1
        }
    }
}
result [expr {[dict keys $supply_layers] eq [list $supply_pin_layer]}] \
    "supply pins on [join [dict keys $supply_layers] {, }]"

# routing layers of the flow's settings
lassign [split $signal_layers -] low high
result [expr {[layer_number $high] <= [layer_number $top_signal_layer]}] "signal routing $signal_layers"

# every flop a scan flop whose enable comes from scan_en through buffers and pairs of
# inverters alone
proc from_scan_enable {net} {
    set inverted 0
    for {set depth 0} {$depth < 30} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return [expr {$inverted % 2 == 0}]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_inv_} $master]} {
            incr inverted
        } elseif {![regexp {^sg13g2_buf_} $master]} {
            return 0
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return 0
}

set plain 0
set scan 0
set unreached 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # spare flops stay off the chains, with their scan enables tied low
    if {[string match spare_* [$inst getName]]} continue
    if {[regexp {^sg13g2_sdf} $master]} {
        incr scan
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || ![from_scan_enable $net]} {
            incr unreached
        }
    } elseif {[regexp {^sg13g2_(df|dlh|dll)} $master]} {
        incr plain
    }
}
result [expr {$scan > 0 && $plain == 0}] "$scan scan flops, $plain plain flops or latches"
result [expr {$unreached == 0}] "$unreached scan enables not driven from scan_en"

# scan chains from each scan_in to its scan_out, through scan inputs, buffers, pairs of
# inverters and an AND with scan_en alone, together holding every scan flop once
proc next_in_chain {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_sdf} $master] && $pin eq "SCD"} {
            lappend found [list flop $inst $inverted]
        } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
            lappend found {*}[next_in_chain [[$inst findITerm X] getNet] $inverted]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            lappend found {*}[next_in_chain [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } elseif {[regexp {^sg13g2_and2_} $master] && $pin in {A B}} {
            set enable [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]
            if {$enable ne "NULL" && [from_scan_enable $enable]} {
                lappend found {*}[next_in_chain [[$inst findITerm X] getNet] $inverted]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inverted]
        }
    }
    return $found
}

set chained {}
set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} continue
    $bterm getName
}]]
foreach port $chain_ports {
    set net [[$block findBTerm $port] getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= $scan_chain_max + 1} {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            set end "a fork or an end at [$net getName] ([llength $next] scan loads)"
            break
        }
        lassign [lindex $next 0] kind object inverted
        if {$inverted} {
            set end "an odd number of inverters after [$net getName]"
            break
        }
        if {$kind eq "port"} {
            set end $object
            break
        }
        incr length
        dict incr chained [$object getName]
        set net [[$object findITerm Q] getNet]
    }
    regsub {^scan_in} $port scan_out expected
    result [expr {$end eq $expected && $length > 0 && $length <= $scan_chain_max}] \
        "chain from $port: $length flops to $end, at most $scan_chain_max"
}
set repeated [llength [lsearch -all -not -exact [dict values $chained] 1]]
result [expr {[llength $chain_ports] == 4 && [dict size $chained] == $scan && $repeated == 0}] \
    "[llength $chain_ports] chains hold [dict size $chained] of $scan scan flops, $repeated more than once"

open_items_reported utilization

if {$failures} {
    error "check_floorplan: $failures failures in $::env(FLOORPLAN_DB)"
}
puts "check_floorplan: all passed for $::env(FLOORPLAN_DB)"
