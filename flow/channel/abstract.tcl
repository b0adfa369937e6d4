source flow/common/stage.tcl
source flow/channel/config.tcl

# CORNER is lef for the abstract, else the corner of a timing view
set corner $::env(CORNER)
set folder $::env(STAGE_DIR)

if {$corner eq "lef"} {
    read_db $::env(STAGE_IN)
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
} else {
    # a driving cell on the clock port would enter every arc of the view
    set no_driving_cell 1
    set ::clock_tree_built 1
    lassign [dict get $kit_corners $corner] cells
    stage_open_routed [list $corner] $sdc_func $::env(HANDOFF_DIR)/${design}_$cells.spef

    # scan_en is freed from the mode's case analysis, so that the view carries its setup
    # and hold arcs and the chains' clock-to-output arcs through the scan-out gates. the
    # top holds it in mode func
    unset_case_analysis [get_ports scan_en]
    write_timing_model -corner $corner -library_name ${design}_$cells $folder/${design}_$cells.lib
}
