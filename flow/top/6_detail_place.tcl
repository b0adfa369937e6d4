source flow/top/views.tcl

top_open

# slew, load and fanout. scan_en is held by case analysis, which keeps its net out of
# repair, so the case is lifted while its buffer tree is built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

band_adopt
detailed_placement
check_placement -verbose

global_connect
check_supplies

# unconstrained endpoints stop the stage, but for scan outputs that a partition drives
# from a pin without an arc in its view, which stays so until the partition's own
# chains are stitched; those are listed in unstitched.rpt
set text [setup_findings]
puts -nonewline $text
set lines [split [string trim $text] \n]
set unstitched {}
if {[llength $lines]} {
    if {![regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} [lindex $lines 0] -> count]
        || $count != [llength $lines] - 1} {
        error "check_setup finds unclocked or looped points, or more than unconstrained endpoints"
    }
    foreach line [lrange $lines 1 end] {
        set name [string trim $line]
        set port [get_ports -quiet $name]
        if {![llength $port] || ![string match scan_out* $name]} {
            error "unconstrained endpoint $name"
        }
        set sources [get_fanin -to $port -flat -startpoints_only]
        if {![llength $sources]} {
            error "unconstrained endpoint $name, driven by no pin"
        }
        foreach pin $sources {
            set inst [get_cells -of_objects $pin]
            if {[get_property [get_lib_cells -of_objects $inst] name] ne $partition
                || [llength [get_timing_edges -to $pin]]} {
                error "unconstrained endpoint $name, from [get_full_name $pin]"
            }
            lappend unstitched "$name [get_full_name $pin]"
        }
    }
}
set channel [open $::env(STAGE_DIR)/unstitched.rpt w]
puts $channel [join $unstitched \n]
close $channel

# setup at the slow corner, hold at the fast one, before the clock tree
estimate_parasitics -placement
top_report slack report_worst_slack -max -digits 3
top_report tns report_tns -digits 3
top_report hold report_worst_slack -min -digits 3
top_report setup report_checks -path_delay max -corner slow -group_path_count 20 \
    -endpoint_path_count 1 -fields {slew cap input_pins fanout} -digits 3
top_report hold_paths report_checks -path_delay min -corner fast -group_path_count 5 \
    -fields {slew cap} -digits 3
top_report electrical report_check_types -max_slew -max_capacitance -max_fanout -violators
top_report area report_design_area

stage_save
