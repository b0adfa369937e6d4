source flow/top/views.tcl

# CORNER is lef for the abstract and the hand-off constraints, else the corner of a
# timing view
set corner $::env(CORNER)
set folder $::env(STAGE_DIR)
set handoff $::env(HANDOFF_DIR)
set ::clock_tree_built 1

if {$corner eq "lef"} {
    stage_libraries {slow}
    lassign [dict get $kit_corners slow] cells
    read_liberty -corner slow $partition_views/${partition}_$cells.lib
    read_db $::env(STAGE_IN)
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef

    # the port budgets count from the mean clock arrival, so the slow corner's
    # parasitics are read before the constraints of both modes
    foreach mode {func shift} {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty [top_corner_libs slow]
    }
    read_spef $handoff/${design}_$cells.spef
    foreach {mode sdc} [list func $sdc_func shift $sdc_shift] {
        set_mode $mode
        stage_constraints $sdc $mode
        write_sdc -digits 4 $handoff/$design.$mode.sdc
    }
} else {
    # a driving cell on the clock port would enter every arc of the view
    set no_driving_cell 1
    stage_libraries [list $corner]
    lassign [dict get $kit_corners $corner] cells
    read_liberty -corner $corner $partition_views/${partition}_$cells.lib
    read_db $::env(STAGE_IN)
    read_spef $handoff/${design}_$cells.spef
    stage_constraints $sdc_func

    # scan_en is freed from the mode's case analysis, as in the partition's view, so
    # that the view carries its setup and hold arcs to the top's scan flops and to the
    # partitions, and the chains' clock-to-output arcs at scan_out. scan_in needs
    # nothing, since its arcs to the scan flops exist once scan_en is free. the
    # integration holds scan_en at 0 in mode func
    unset_case_analysis [get_ports scan_en]
    write_timing_model -corner $corner -library_name ${design}_$cells $folder/${design}_$cells.lib
}
