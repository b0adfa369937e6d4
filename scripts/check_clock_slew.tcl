source flow/common/stage.tcl
source flow/common/clock_nets.tcl
source flow/channel/config.tcl

# one mode and one corner in each session, on the final layout and its parasitics
set mode $::env(MODE)
set corner $::env(CORNER)
set ::clock_tree_built 1
set ::env(STAGE_IN) $::env(CHECK_DB)
stage_open_routed [list $corner] [set sdc_$mode] $::env(CHECK_SPEF)
set limit $eol::clock_transition

# every pin on the clock network: the port, buffers, clock gates and the clock pins of
# flops and SRAMs
set block [ord::get_db_block]
set pins {}
foreach net [dict keys [clock_nets clk]] {
    foreach iterm [[$block findNet $net] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
lappend pins [get_ports clk]

set report [open $::env(REPORT) w]
puts $report "clock transition, mode $mode, corner $corner, limit $limit ns"
set over 0
set unread 0
set worst 0.0
foreach pin $pins {
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0} {
        puts $report "unread $name"
        incr unread
        continue
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
        puts $report [format "over %-60s %.3f" $name $slew]
        incr over
    }
}
set summary [format "%s %s: %d clock pins, worst %.3f ns, %d over %.1f ns, %d unread" \
    $mode $corner [llength $pins] $worst $over $limit $unread]
puts $report $summary
close $report
puts $summary
if {$over || $unread || [llength $pins] < 2} {
    error "clock transition check failed for $mode $corner"
}
