foreach lef $::env(LEF) { read_lef $lef }
foreach lib $::env(LIBERTY) { read_liberty $lib }

# the macros' views with their clock-to-output arcs made combinational. the power engine
# leaves every load of a function-less cell's rising_edge output without activity, whatever
# was annotated, so the loads of the SRAMs' and partitions' outputs would count nothing
foreach lib $::env(MACRO_LIBERTY) {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text
    set copy [file join $::env(WORK) [file tail $lib]]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy
}

read_def $::env(DEF)
read_spef $::env(SPEF)

# the mode's drivers and loads at the ports, without its clocks: a clock would give the
# tree the full clock activity behind every clock gate, where the simulation counts the
# gated toggles
read_sdc $::env(SDC)
delete_clock [all_clocks]

read_saif -scope $::env(SCOPE) $::env(SAIF)

# every connected pin must carry the simulated activity, never a default
set origins {}
set missing {}
foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_nets -quiet -of_objects $pin] eq ""} continue
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        if {$origin ni {saif constant}} { lappend missing "[get_full_name $pin] $origin" }
    }
}
puts "activity origins: $origins"
if {[llength $missing]} {
    error "[llength $missing] pins without simulated activity:\n[join [lrange $missing 0 40] \n]"
}

# per instance, as the table script reads it
set table [open $::env(TSV) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $table

# the timer's own totals, in the sign-off report's terms, which the table must add up to
with_output_to_variable text { report_power -digits 9 }
set figures {}
foreach {group prefix} {Macro macro_ Total {}} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        error "cannot read the $group row of the power report:\n$text"
    }
    lappend figures [format {"%spower_mw": %.12g} $prefix [expr {$total * 1e3}]]
    if {$group eq "Total"} {
        foreach part {internal switching leakage} {
            lappend figures [format {"%s_power_mw": %.12g} $part [expr {[set $part] * 1e3}]]
        }
    }
}
set summary [open $::env(SUMMARY) w]
puts $summary "{\"figures\": {[join $figures {, }]}}"
close $summary
puts $text
