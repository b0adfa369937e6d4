source flow/common/stage.tcl
source flow/channel/config.tcl

# the worst path through the ECO's new nets in one mode and corner, on the final
# layout's parasitics
set ::clock_tree_built 1
set corner $::env(CORNER)
set mode $::env(MODE)
stage_open [list $corner] [set sdc_$mode]
lassign [dict get $kit_corners $corner] cells
read_spef [string map [list CORNER $cells] $::env(TIMING_SPEF)]

set side [expr {$corner eq "fast" ? "min" : "max"}]
set nets [get_nets eco_*]
if {![llength $nets]} {
    error "eco paths: no net eco_* in $::env(STAGE_IN)"
}
set report $::env(STAGE_DIR)/${mode}_$corner.rpt
report_checks -path_delay $side -through $nets -fields {slew capacitance fanout} -digits 3 > $report
set path [lindex [find_timing_paths -path_delay $side -through $nets] 0]
if {$path eq ""} {
    error "eco paths: no timed path through the new nets in $mode at $corner"
}
set slack [get_property $path slack]
set line [format "eco paths: %s %s, worst %s slack %.3f ns through %d new nets, from %s to %s" $mode $corner \
    $side $slack [llength $nets] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
puts $line
if {$slack < 0} {
    error $line
}
