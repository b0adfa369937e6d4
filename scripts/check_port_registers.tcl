# port registers within 2% of the period of their mean clock arrival, one mode and corner
source flow/common/kit.tcl
source scripts/check_annotation.tcl
source $::env(LAYOUT_HOOKS)

foreach name {LEVEL NETLIST SPEF SDC MODE CORNER PERIOD REPORT THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "port registers: $name is not set"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
lassign [dict get $kit_corners $corner] cells
set scene "$mode $cells"
set_thread_count $::env(THREADS)

set libs [kit_libs $corner]
if {[info exists ::env(VIEWS)] && $::env(VIEWS) ne ""} {
    lappend libs $::env(VIEWS)/epe_channel_$cells.lib
}
foreach file [concat $libs [list $::env(NETLIST) $::env(SPEF) $::env(SDC)]] {
    if {![file isfile $file]} {
        error "port registers: no file $file"
    }
}
define_corners $corner
foreach lib $libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)
puts "port registers: $scene, [check_annotation] drivers without parasitics, none of them with loads"

# the constraints after the parasitics, with the port delays on the built tree; a
# warning that the tool layer does not expect stops the check
set ::clock_tree_built 1
with_output_to_variable messages {
    read_sdc $::env(SDC)
}
puts -nonewline $messages
foreach line [regexp -all -inline -line {^\[WARNING .*$} $messages] {
    if {![hook_expected_sdc_warning $line]} {
        error "port registers: $::env(SDC): $line"
    }
}

# one clock, at the configuration's period in mode func
set clocks [all_clocks]
if {[llength $clocks] != 1} {
    error "port registers: [llength $clocks] clocks in $::env(SDC), one expected"
}
set clock [get_name [lindex $clocks 0]]
set period [get_property [lindex $clocks 0] period]
if {$mode eq "func" && abs($period - $::env(PERIOD)) > 1e-6} {
    error "port registers: $::env(SDC) gives $clock a period of $period ns, not $::env(PERIOD) ns"
}

# the level's own edge-triggered registers by their clock pins: no macro, memory or
# partition, no clock gate, and no unused spare flop, whose clock is on its tie net. a
# spare flop that an ECO clocks counts
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_property $pin instance]
    set name [get_full_name $cell]
    set unused_spare [expr {[string match spare_* $name]
        && [string match spare_* [get_full_name [get_nets -of_objects $pin]]]}]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]
        || [get_property $cell is_clock_gate] || $unused_spare} continue
    if {[dict exists $registers $name]} {
        error "port registers: $name has more than one register clock pin"
    }
    dict set registers $name $pin
}
if {![dict size $registers]} {
    error "port registers: no registers in $::env(LEVEL)"
}

# registers whose data pins an input other than the clock reaches, and those whose
# outputs reach an output, through the arcs the timer uses in this mode (case analysis
# holds scan_en in func)
set ports {}
set reached [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]
foreach pin $reached {
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_property $pin instance]]
    if {[dict exists $registers $cell]} {
        dict set ports $cell 1
    }
}
if {![dict size $ports]} {
    error "port registers: $scene, no port registers found"
}

# the late arrival of the clock's rising edge at a register's clock pin, propagated
# through the tree with the parasitics, at every corner alike
proc clock_arrival {pin clock} {
    with_output_to_variable text {
        report_arrival -digits 6 $pin
    }
    if {![regexp -line {^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+) } $text -> name early late]
        || $name ne $clock} {
        error "port registers: no rising arrival of $clock at [get_full_name $pin] in\n$text"
    }
    return $late
}

set arrivals [dict map {cell pin} $registers {clock_arrival $pin $clock}]
set port_arrivals [dict filter $arrivals script {cell time} {dict exists $ports $cell}]
set mean [expr {[tcl::mathop::+ {*}[dict values $port_arrivals]] / [dict size $port_arrivals]}]
set all_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

# the bar is 2% of the configuration's func period in both modes: the requirement
# gives 2% of the period for every mode, and shift's 40 ns clock only slows the test
set limit [expr {0.02 * $::env(PERIOD)}]
set ranked [lsort -real -decreasing -index 2 [lmap {cell time} $port_arrivals {
    list $cell $time [expr {abs($time - $mean)}]
}]]
lassign [lindex $ranked 0] worst worst_time distance
set failed [lmap entry $ranked {
    if {[lindex $entry 2] <= $limit} continue
    set entry
}]
set verdict [expr {[llength $failed] ? "FAIL" : "pass"}]

set summary [format "%s %s: %d port registers, mean clock arrival %.3f ns; worst %s at %.3f ns,\
    %.3f ns from the mean, limit %.4f ns (2%% of %s ns); %d beyond; all %d registers' mean %.3f ns" \
    $verdict $scene [dict size $port_arrivals] $mean $worst $worst_time $distance $limit \
    $::env(PERIOD) [llength $failed] [dict size $arrivals] $all_mean]
set channel [open $::env(REPORT) w]
puts $channel $summary
puts $channel "register, clock arrival (ns), distance from the port registers' mean (ns)"
foreach entry $ranked {
    puts $channel [format "%s %.4f %.4f" {*}$entry]
}
close $channel
puts "port registers: $summary"
if {[llength $failed]} {
    error "port registers: $scene, [llength $failed] port registers beyond the limit"
}
