source flow/common/stage.tcl
source scripts/check_annotation.tcl

set corner $::env(CORNER)
set report $::env(REPORT)
stage_libraries [list $corner]
foreach lib $::env(LIBERTY) {
    read_liberty -corner $corner $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# a layout's parasitics must reach every driver with a load. an SRAM's unused outputs
# drive nothing
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    puts "parasitics: [check_annotation] drivers without, none of them with loads"
}

# the constraints as the timer wrote them, with the warnings that the layout stages
# stop on
with_output_to_variable messages {
    read_sdc $::env(SDC)
}
puts -nonewline $messages
set warnings [lmap line [regexp -all -inline -line {^\[WARNING .*$} $messages] {
    if {[llength [info commands hook_expected_sdc_warning]] && [hook_expected_sdc_warning $line]} continue
    set line
}]
if {[llength $warnings]} {
    error "$::env(SDC): [llength $warnings] warnings while reading\n[join $warnings \n]"
}
set channel [open $report w]

# worst slack and total negative slack of each check
foreach {check side} {setup max hold min} {
    with_output_to_variable text {
        report_worst_slack -$side -digits 6
        report_tns -$side -digits 6
    }
    if {![regexp {worst slack (?:\w+ )?(-?[\d.]+|INF)} $text -> worst]
        || ![regexp {tns (?:\w+ )?(-?[\d.]+)} $text -> total]} {
        error "cannot read the $check summary:\n$text"
    }
    puts $channel "summary $check $worst $total"
    puts "$check: worst slack $worst ns, total negative slack $total ns"
}

# every port's arrival, required time and slack, rise and fall
set properties {}
foreach side {max min} {
    foreach value {arrival required} {
        foreach edge {rise fall} {
            lappend properties ${value}_${side}_$edge
        }
    }
}
lappend properties slack_max slack_min
# the clock's port carries the slack of every path it clocks, so it is marked apart
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set sources [get_full_name $source] 1
    }
}
puts $channel "columns port direction $properties"
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [expr {[dict exists $sources $name] ? "clock" : [get_property $port direction]}]
    set values [lmap property $properties {get_property $port $property}]
    puts $channel "port $name $direction $values"
}
puts $channel end
close $channel
