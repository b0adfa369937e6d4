source flow/common/kit.tcl
source flow/channel/config.tcl
source scripts/utilization_band.tcl
set partition epe_channel
set max_channel 30.0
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

# gaps between partitions that face each other, in the top's layout. a gap without rows
# is a plain channel and is held to the limit; the spine holds rows and cells, and is
# only reported
proc check_channels {block} {
    set dbu [$block getDbUnitsPerMicron]
    set partitions [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::partition} continue
        set inst
    }]
    result [expr {[llength $partitions] == 4}] "[llength $partitions] partitions"
    set rows [lmap row [$block getRows] {$row getBBox}]

    set channels 0
    foreach first $partitions {
        foreach second $partitions {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
            set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
            if {$overlap_x > 0} {
                set x0 [expr {max([$a xMin], [$b xMin])}]
                set x1 [expr {min([$a xMax], [$b xMax])}]
                set y0 [expr {min([$a yMax], [$b yMax])}]
                set y1 [expr {max([$a yMin], [$b yMin])}]
                set width [expr {($y1 - $y0) / double($dbu)}]
            } elseif {$overlap_y > 0} {
                set x0 [expr {min([$a xMax], [$b xMax])}]
                set x1 [expr {max([$a xMin], [$b xMin])}]
                set y0 [expr {max([$a yMin], [$b yMin])}]
                set y1 [expr {min([$a yMax], [$b yMax])}]
                set width [expr {($x1 - $x0) / double($dbu)}]
            } else {
                continue
            }
            set rows_inside 0
            foreach row $rows {
                if {[$row xMin] < $x1 && [$row xMax] > $x0 && [$row yMin] < $y1 && [$row yMax] > $y0} {
                    incr rows_inside
                }
            }
            set pair "[$first getName] to [$second getName]"
            if {$rows_inside} {
                puts [format "info: %s, %.2f um with %d rows, not a plain channel" $pair $width $rows_inside]
            } else {
                result [expr {$width <= $::max_channel}] \
                    [format "%s, plain channel of %.2f um against at most %.1f" $pair $width $::max_channel]
                incr channels
            }
        }
    }
    result [expr {$channels == 2}] "$channels plain channels between partitions, one in each column"
}

# utilization of the partition's core by cells and macros, fill and decap aside, at
# placement with spares, in the band of the partition's configuration: the requirements'
# figure
proc check_utilization {block} {
    lassign [utilization_band placed] target tolerance source
    lassign [core_utilization $block] utilization cell_um2 macro_um2
    puts [format "info: utilization band %.2f +- %.2f at placement, from %s" $target $tolerance $source]
    result [expr {[$block getName] eq $::partition}] "[$block getName] is the partition"
    item_result utilization [expr {abs($utilization - $target) <= $tolerance}] \
        [format "partition utilization %.2f%% at placement with spares against %.2f%% +- %.2f (cells %.0f um2, macros %.0f um2)" \
            $utilization $target $tolerance $cell_um2 $macro_um2]
}

read_db $::env(DB)
switch -- $::env(CHECK) {
    channels {check_channels [ord::get_db_block]}
    utilization {
        check_utilization [ord::get_db_block]
        open_items_reported utilization
    }
    default {error "no check $::env(CHECK)"}
}
if {$failures} {
    error "$failures floorplan checks failed"
}
