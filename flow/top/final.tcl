source flow/top/views.tcl

# the layout and its netlist (CORNER layout), or the timing of both modes at one corner
# on that corner's parasitics, which the make rule extracts and scales in between
set ::clock_tree_built 1
set corner $::env(CORNER)
set folder $::env(STAGE_DIR)

if {$corner eq "layout"} {
    read_db $::env(STAGE_IN)
    write_db $folder/$design.odb
    write_def $folder/$design.def
    write_verilog $folder/$design.v
    exit
}

lassign [dict get $kit_corners $corner] cells
top_open_modes [list $corner] $folder/${design}_$cells.spef

foreach mode {func shift} {
    set scene ${mode}_$corner
    top_report ${scene}_setup report_checks -scene $scene -path_delay max -group_path_count 5 \
        -fields {slew cap} -digits 3
    top_report ${scene}_hold report_checks -scene $scene -path_delay min -group_path_count 5 \
        -fields {slew cap} -digits 3
    top_report ${scene}_slack report_checks -scenes $scene -path_delay min_max -format slack_only -digits 3
}
top_report ${corner}_electrical report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
