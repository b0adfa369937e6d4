source flow/common/kit.tcl

# the routed layout from its DEF, with the cell, SRAM and partition abstracts
foreach lef [concat [kit_lefs] $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# the gate pins of every net that breaks an antenna rule, as the sign-off's check reads
# them, one net and pin a line
check_antennas -report_file $::env(REPORT)
set nets {}
set net ""
set pin ""
set channel [open $::env(REPORT)]
while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
        set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
        if {$net eq "" || $pin eq ""} {
            error "a violation outside a net and pin in $::env(REPORT)"
        }
        dict set nets "$net $pin" 1
    }
}
close $channel
set output [open $::env(NETS) w]
foreach key [dict keys $nets] {
    puts $output $key
}
close $output
puts "antenna nets: [dict size $nets] gate pins break a rule"
