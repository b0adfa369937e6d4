source flow/top/views.tcl

# the layout and its netlist, and for each corner the parasitics of the routed wires
# and the timing of both modes on them
set ::clock_tree_built 1
set corner $::env(CORNER)
set folder $::env(STAGE_DIR)
top_open_modes [list $corner]

if {$corner eq "slow"} {
    write_db $folder/$design.odb
    write_def $folder/$design.def
    write_verilog $folder/$design.v
}

# the extraction rules hold one model, so every corner gets the same nominal
# parasitics, and the corner's own timing comes from its libraries alone
extract_parasitics -ext_model_file $kit_rcx_rules
lassign [dict get $kit_corners $corner] cells
write_spef $folder/${design}_$cells.spef
read_spef $folder/${design}_$cells.spef

foreach mode {func shift} {
    set scene ${mode}_$corner
    top_report ${scene}_setup report_checks -scene $scene -path_delay max -group_path_count 5 \
        -fields {slew cap} -digits 3
    top_report ${scene}_hold report_checks -scene $scene -path_delay min -group_path_count 5 \
        -fields {slew cap} -digits 3
    top_report ${scene}_slack report_checks -scenes $scene -path_delay min_max -format slack_only -digits 3
}
top_report ${corner}_electrical report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
