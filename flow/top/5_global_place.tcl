source flow/top/views.tcl

top_open
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1

# scan flops named for each register or instance in the list, each of which must have some
proc flops_named {stems} {
    set found {}
    foreach stem $stems {
        set pattern "^[string map {. {[./]}} $stem](\[^A-Za-z0-9_\]|\$)"
        set matched [lmap inst [[ord::get_db_block] getInsts] {
            if {![regexp $pattern [$inst getName]]} continue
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

# a region across the spine from y_edge, deep enough for its flops at band_density
proc make_band {name flops y_edge direction} {
    upvar spine_x0 x0 spine_x1 x1
    set area 0.0
    foreach inst $flops {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set depth [expr {int(ceil($area / $::band_density / ($x1 - $x0)))}]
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
    foreach inst $flops {
        $group addInst $inst
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "place: %s holds %d flops in y %.1f to %.1f um" $name [llength $flops] \
        [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    return [list $y0 $y1]
}

# port registers in bands at their pins; the decoders and the run control just below
# the north band, beside the north partitions' inputs
set north [flops_named {mk_q mk_tag_q rst_n_q u_bus.north_q}]
set south [flops_named {sh_data_q sh_run_q sh_err_q u_bus.south_q}]
set control [flops_named {u_dec0 u_dec1 u_dec2 u_dec3 u_run}]
lassign [make_band north_ports $north $spine_y1 down] north_y0 north_y1
lassign [make_band south_ports $south $spine_y0 up] south_y0 south_y1
make_band control $control $north_y0 down

global_placement -timing_driven -density $place_density

source flow/top/stitch.tcl

stage_save
