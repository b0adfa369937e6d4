source flow/common/kit.tcl
source scripts/check_annotation.tcl

set corner $::env(CORNER)
set report $::env(REPORT)
set check [dict get {slow max fast min} $corner]
set_thread_count $::env(THREADS)

# both levels' routed netlists, the partition once for its four instances
define_corners $corner
foreach lib [kit_libs $corner] {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design epe_top

set partitions [get_cells -filter "ref_name == epe_channel" *]
if {[llength $partitions] != 4} {
    error "four epe_channel instances expected, [llength $partitions] found"
}

# a mode's scene gets the parasitics read after it is defined, and its constraints
# need the parasitics for the mean clock arrival
set modes [dict create func [mode_sdc epe_top func] shift [mode_sdc epe_top shift]]
foreach mode [dict keys $modes] {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty [kit_libs $corner]
}
read_spef $::env(TOP_SPEF)
foreach inst $partitions {
    read_spef -path [get_full_name $inst] $::env(PARTITION_SPEF)
}

# every driver of both levels with a load must have its wires
puts "flat timing: [check_annotation] drivers without parasitics, none of them with loads"

# the top's constraints for the whole die, with the clock propagated through both levels
set ::clock_tree_built 1
dict for {mode sdc} $modes {
    read_sdc -mode $mode $sdc
}

# register to register, inside the partitions and across their edges. port paths are
# left to each level's own timing: their budgets count from the mean arrival at that
# level's registers, and a flat read of the top's constraints takes the mean over both
set registers [all_registers]
set channel [open $report w]
set failed {}
foreach mode {func shift} {
    set scene ${mode}_$corner
    with_output_to_variable paths {
        report_checks -scenes $scene -path_delay $check -from $registers -to $registers \
            -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 3
    }
    with_output_to_variable crossing {
        report_checks -scenes $scene -path_delay $check -from $registers -to $registers \
            -through [get_pins u_ch*/*] -group_path_count 10 -endpoint_path_count 1 \
            -fields {slew cap} -digits 3
    }
    with_output_to_variable ports {
        report_checks -scenes $scene -path_delay $check -group_path_count 5 -endpoint_path_count 1 \
            -digits 3
    }
    with_output_to_variable summary {
        report_checks -scenes $scene -path_delay $check -from $registers -to $registers \
            -format slack_only -digits 3
    }
    if {![regexp {clk\s+(-?[\d.]+)} $summary -> slack]} {
        error "no slack of clk in $scene"
    }
    puts $channel "$scene $check slack $slack ns, register to register"
    puts $channel $paths
    puts $channel "$scene $check, register to register across a partition's edge"
    puts $channel $crossing
    puts $channel "$scene $check, all paths with ports, not judged here"
    puts $channel $ports
    puts "flat timing: $scene, worst $check slack $slack ns, register to register"
    if {$slack < 0} {
        lappend failed "$scene $check $slack"
    }
}

# scan_en in mode shift, from the top's port through the top's buffer tree and across
# each partition's edge into its own, to every scan flop's enable, every clock gate's
# test enable and the scan-out gates; and the worst transition on that tree at the slow
# corner, against the design's limit
set scene shift_$corner
set scan_enable [get_ports scan_en]
with_output_to_variable enable_paths {
    report_checks -scenes $scene -path_delay $check -from $scan_enable -group_path_count 10 \
        -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
}
with_output_to_variable enable_summary {
    report_checks -scenes $scene -path_delay $check -from $scan_enable -format slack_only -digits 3
}
if {![regexp {clk\s+(-?[\d.]+)} $enable_summary -> enable_slack]} {
    error "no slack of clk from scan_en in $scene"
}
set tree_pins [get_fanout -from $scan_enable -flat]
set crossing_pins [lsearch -all -inline -glob [lmap pin $tree_pins {get_full_name $pin}] u_ch*/*]
if {[llength $tree_pins] < 4 || ![llength $crossing_pins]} {
    error "the scan_en tree has [llength $tree_pins] pins, [llength $crossing_pins] inside a partition"
}
set worst_slew 0.0
set worst_pin ""
foreach pin $tree_pins {
    foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew eq ""} {
            error "no slew at [get_full_name $pin]"
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
puts $channel "$scene $check slack $enable_slack ns, from scan_en"
puts $channel "$scene scan_en tree: [llength $tree_pins] pins, worst transition [format %.3f $worst_slew] ns at $worst_pin"
puts $channel $enable_paths
puts "flat timing: $scene, worst $check slack $enable_slack ns, from scan_en"
if {$enable_slack < 0} {
    lappend failed "$scene $check $enable_slack from scan_en"
}
if {$corner eq "slow"} {
    puts "flat timing: $scene, scan_en tree of [llength $tree_pins] pins, worst transition\
        [format %.3f $worst_slew] ns at $worst_pin (limit $eol::data_transition)"
    if {$worst_slew > $eol::data_transition} {
        lappend failed "$scene scan_en transition $worst_slew"
    }
}
close $channel

if {[llength $failed]} {
    error "flat timing misses: [join $failed {, }]"
}
