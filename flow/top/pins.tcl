# port bits of a bus, in the order given
proc port_bits {name from to} {
    set step [expr {$from <= $to ? 1 : -1}]
    set bits {}
    for {set i $from} {$i != $to + $step} {incr i $step} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# a row of pins in consecutive slots of one edge
proc put_row {edge names first} {
    upvar pin_slots pin_slots
    set k $first
    foreach name $names {
        lappend pin_slots $name [list $edge $k]
        incr k
    }
}

# north edge, west to east, beside the bus; the west channels' streams lie west
set north_west [concat \
    [port_bits scan_in 16 17] [port_bits scan_in 8 11] [port_bits scan_in 0 3] \
    [port_bits mk_tag 4 5] [port_bits mk_data 32 47] \
    [port_bits mk_tag 0 1] [port_bits mk_data 0 15] \
    rst_n]
set north_east [concat \
    scan_en \
    [port_bits mk_data 16 31] [port_bits mk_tag 2 3] \
    [port_bits mk_data 48 63] [port_bits mk_tag 6 7] \
    [port_bits scan_in 4 7] [port_bits scan_in 12 15] [port_bits scan_in 18 19]]

# south edge, west to east, beside the bus; the west channels' samples lie west
set south_west [concat \
    [port_bits scan_out 16 17] [port_bits scan_out 8 11] [port_bits scan_out 0 3] \
    sh_err[2] sh_run[2] [port_bits sh_data 383 256] \
    sh_err[0] sh_run[0] [port_bits sh_data 127 0]]
set south_east [concat \
    [port_bits sh_data 128 255] sh_run[1] sh_err[1] \
    [port_bits sh_data 384 511] sh_run[3] sh_err[3] \
    [port_bits scan_out 4 7] [port_bits scan_out 12 15] [port_bits scan_out 18 19]]

# clk takes the centre slot of the north edge, on the second layer; each bus bit has
# the same slot on both edges, so its north and south pins lie one above the other
set center [expr {int(round(($spine_x0 + $spine_x1) / 2.0 / $pin_slot))}]
if {$center % 2 == 0} {
    incr center
}
set bus_half 384
set pin_slots {}
put_row north [list clk] $center
put_row north [port_bits sbus_in 0 [expr {$bus_half - 1}]] [expr {$center - $bus_half}]
put_row north [port_bits sbus_in $bus_half 767] [expr {$center + 1}]
put_row north $north_west [expr {$center - $bus_half - [llength $north_west]}]
put_row north $north_east [expr {$center + $bus_half + 1}]
put_row south [port_bits sbus_out 0 [expr {$bus_half - 1}]] [expr {$center - $bus_half}]
put_row south [port_bits sbus_out $bus_half 767] [expr {$center + 1}]
put_row south $south_west [expr {$center - $bus_half - [llength $south_west]}]
put_row south $south_east [expr {$center + $bus_half + 1}]

# every port exactly once
set placed [dict create]
foreach {name where} $pin_slots {
    if {[dict exists $placed $name]} {
        error "port $name has two slots"
    }
    dict set placed $name $where
}
foreach bterm [$block getBTerms] {
    if {![dict exists $placed [$bterm getName]]} {
        error "port [$bterm getName] has no slot"
    }
}
if {[dict size $placed] != [llength [$block getBTerms]]} {
    error "[dict size $placed] slots for [llength [$block getBTerms]] ports"
}

# inputs on the north edge, outputs on the south edge
foreach {name where} $pin_slots {
    lassign $where edge k
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set direction [expr {$edge eq "north" ? "INPUT" : "OUTPUT"}]
    if {[$bterm getIoType] ne $direction} {
        error "port $name has a slot on the $edge edge but is no [string tolower $direction]"
    }
    set x [expr {$k * $pin_slot}]
    if {$x < $spine_x0 || $x > $spine_x1} {
        error "port $name at x $x um lies outside the spine"
    }
    set y [expr {$edge eq "north" ? $die_h : 0.0}]
    place_pin -pin_name $name -layer [lindex $pin_layers [expr {$k % 2}]] -location [list $x $y] \
        -force_to_die_boundary
}
puts [format "pins: %d ports placed, clk at x %.2f um" [dict size $placed] [expr {$center * $pin_slot}]]
