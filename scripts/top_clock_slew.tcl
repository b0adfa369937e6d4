source flow/top/views.tcl
source flow/common/clock_nets.tcl

set corner $::env(CORNER)
set ::clock_tree_built 1
top_open_modes [list $corner] $::env(SPEF)
set limit $eol::clock_transition

# every pin on the top's clock nets: the port, the tree's buffers, the registers' and
# the partitions' clock pins
set block [ord::get_db_block]
set pins {}
dict for {name kind} [clock_nets clk] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        lappend pins [get_pins [$iterm getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [get_ports [$bterm getName]]
    }
}
if {[llength $pins] < 2500} {
    error "only [llength $pins] pins found on the clock tree"
}

set channel [open $::env(REPORT) w]
set failed 0
foreach mode {func shift} {
    set_mode $mode
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            error "no slew at [get_full_name $pin] in mode $mode"
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            puts $channel [format "%s %s %s %.3f ns over %.3f" $mode $corner [get_full_name $pin] $slew $limit]
            incr over
        }
    }
    set line [format "clock slew: %s %s, %d pins, worst %.3f ns at %s, %d over %.3f ns" \
        $mode $corner [llength $pins] $worst $worst_pin $over $limit]
    puts $line
    puts $channel $line
    incr failed $over
}
close $channel

if {$failed} {
    error "$failed clock pins over $limit ns at $corner"
}
