package require json

# static drop of each level as its own sign-off run measured it, against the level's
# share of the specification's 2%
set shares {epe_channel 1.5 epe_top 0.5}
set total_limit 2.0

proc level_drop {level path} {
    if {![file exists $path]} {
        error "$level: no sign-off report at $path"
    }
    set channel [open $path]
    set report [json::json2dict [read $channel]]
    close $channel
    set name $level
    if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
        set name $level-$::env(GRADE)
    }
    if {[dict get $report name] ne $name} {
        error "$path is the report of [dict get $report name], not of $name"
    }
    if {![dict exists $report checks ir]} {
        error "$level: the sign-off run at $path did not run the ir check"
    }
    if {![dict exists $report figures ir_drop_pct]} {
        error "$level: no ir_drop_pct in $path"
    }
    return [dict get $report figures ir_drop_pct]
}

set failures 0
set total 0.0
foreach {level share} $shares {
    if {[catch {level_drop $level $::env([string toupper $level]_REPORT)} drop]} {
        puts stderr "FAIL: $drop"
        exit 1
    }
    set total [expr {$total + $drop}]
    set ok [expr {$drop <= $share}]
    puts [format "%s: %s static drop %.3f%% against its share of %.1f%%" \
        [expr {$ok ? "pass" : "FAIL"}] $level $drop $share]
    if {!$ok} {
        incr failures
    }
}
set ok [expr {$total <= $total_limit}]
puts [format "%s: both levels %.3f%% against %.1f%%" [expr {$ok ? "pass" : "FAIL"}] $total $total_limit]
if {!$ok} {
    incr failures
}
if {$failures} {
    puts stderr "$failures drop shares over"
    exit 1
}
