source flow/common/stage.tcl
source flow/channel/config.tcl

stage_open {slow fast} $sdc_func

# ports of the given names, buses bit by bit from bit 0
proc ports_in_order {names} {
    set ordered {}
    foreach name $names {
        set bits [get_ports -quiet $name]
        if {![llength $bits]} {
            set bits [get_ports -quiet "$name\[*\]"]
        }
        if {![llength $bits]} {
            error "no port $name"
        }
        set indexed [lmap port $bits {
            set port_name [get_full_name $port]
            regexp {\[(\d+)\]$} $port_name -> index
            list [expr {[info exists index] ? $index : 0}] $port_name
        }]
        foreach pair [lsort -integer -index 0 $indexed] {
            lappend ordered [lindex $pair 1]
        }
        unset -nocomplain index
    }
    return $ordered
}

set inputs [ports_in_order $input_order]
set outputs [ports_in_order $output_order]
set clock [get_full_name [get_ports clk]]
set named [lsort [concat $inputs $outputs [list $clock]]]
set all [lsort [lmap port [get_ports *] {get_full_name $port}]]
if {$named ne $all} {
    error "pin order and ports differ: [llength $named] named, [llength $all] ports"
}

# the band between the macro rows, less the halo and a margin
set macro_height 0
foreach master [list $shape_master $desc_master] {
    set height [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getHeight]]
    set macro_height [expr {max($macro_height, $height)}]
}
set low [expr {$macro_height + $macro_halo_y + $pin_margin}]
set high [expr {$die_height - $macro_height - $macro_halo_y - $pin_margin}]
set middle [expr {($low + $high) / 2}]

# clock in the middle of the edge, inputs spread over the northern half from the
# north, outputs over the southern half from the middle
place_pin -pin_name $clock -layer $clock_pin_layer -location [list $die_width $middle] -force_to_die_boundary

set step [expr {($high - $middle) / [llength $inputs]}]
set y $high
foreach port $inputs {
    place_pin -pin_name $port -layer $pin_layer -location [list $die_width $y] -force_to_die_boundary
    set y [expr {$y - $step}]
}

set step [expr {($middle - $low) / [llength $outputs]}]
set y [expr {$middle - $step}]
foreach port $outputs {
    place_pin -pin_name $port -layer $pin_layer -location [list $die_width $y] -force_to_die_boundary
    set y [expr {$y - $step}]
}

stage_save
