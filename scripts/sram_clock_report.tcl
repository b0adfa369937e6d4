source flow/common/stage.tcl
source flow/channel/config.tcl

# each SRAM's clock against its capture registers, and both sides of the macro, on the
# final layout's parasitics at one corner in mode func
set corner $::env(CORNER)
set ::clock_tree_built 1
set ::env(STAGE_IN) $::env(CHECK_DB)
stage_open_routed [list $corner] $sdc_func $::env(CHECK_SPEF)

proc worst_slack {side args} {
    set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        error "no $side path [join $args]"
    }
    return [get_property [lindex $paths 0] slack]
}

proc rise_arrival {pin} {
    with_output_to_variable text {
        report_arrival -digits 6 $pin
    }
    if {![regexp -line {^\(clk \^\) r (-?[\d.]+):(-?[\d.]+) } $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return $late
}

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report [format "%-24s %8s %8s %8s %8s %9s %8s %8s" sram clock captures offset \
    read "read hold" input "in hold"]
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set outputs [get_pins $name/A_DOUT*]
    set inputs [lmap iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "A_CLK"} continue
        get_pins $name/[[$iterm getMTerm] getName]
    }]

    # capture registers, found from the read paths
    set captures {}
    foreach path [find_timing_paths -from $outputs -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set register [get_property [get_property $path endpoint] instance]
        dict set captures [get_full_name $register] $register
    }
    if {![dict size $captures]} {
        error "$name: no capture registers"
    }
    set arrivals [lmap register [dict values $captures] {
        rise_arrival [get_pins -of_objects $register -filter "direction == input && is_clock"]
    }]
    set capture_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set clock [rise_arrival [get_pins $name/A_CLK]]

    puts $report [format "%-24s %8.3f %8d %8.3f %8.3f %9.3f %8.3f %8.3f" $name $clock [dict size $captures] \
        [expr {$capture_mean - $clock}] [worst_slack max -from $outputs] [worst_slack min -from $outputs] \
        [worst_slack max -to $inputs] [worst_slack min -to $inputs]]
    incr count
}
close $report
if {!$count} {
    error "no SRAMs in $::env(CHECK_DB)"
}
puts [exec cat $::env(REPORT)]
