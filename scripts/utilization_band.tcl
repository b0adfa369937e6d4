# the band of the partition's utilization that a floorplan check holds, from the
# partition's configuration (flow/channel/config.tcl, sourced first): STAGE is stitched
# (scan stitching) or placed (placement with spares). UTILIZATION_TARGET and
# UTILIZATION_TOLERANCE replace the configuration's figures for the checks' own tests
# alone, and the check then says so
proc utilization_band {stage} {
    switch -- $stage {
        stitched {set tolerance $::utilization_tolerance_stitched}
        placed {set tolerance $::utilization_tolerance_placed}
        default {error "utilization band: no stage $stage"}
    }
    set target $::target_utilization
    set source "the partition's configuration"
    foreach {name var} {UTILIZATION_TARGET target UTILIZATION_TOLERANCE tolerance} {
        if {[info exists ::env($name)] && $::env($name) ne ""} {
            if {![string is double -strict $::env($name)]} {
                error "utilization band: $name is no number: $::env($name)"
            }
            set $var $::env($name)
            set source "the environment (a test of the check)"
        }
    }
    list $target $tolerance $source
}

# the utilization of the core of BLOCK by cells and macros, fill and decap aside, with the
# areas in um2: {utilization cell_area macro_area}
proc core_utilization {block} {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    list [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}] \
        [expr {$cell_area / $dbu2}] [expr {$macro_area / $dbu2}]
}
