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
    stage_open [list $corner] $sdc_func

    # the AND gates at scan_out are held open, so that the views keep the chains'
    # clock-to-output arcs of mode shift. scan_en at 0 would hold those pins at 0 and
    # leave them without an arc
    set_case_analysis 1 [get_pins scan_out_gate*/B]
    lassign [dict get $kit_corners $corner] cells
    read_spef $::env(HANDOFF_DIR)/${design}_$cells.spef
    write_timing_model -corner $corner -library_name ${design}_$cells $folder/${design}_$cells.lib
}
