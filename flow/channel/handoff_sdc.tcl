source flow/common/stage.tcl
source flow/channel/config.tcl

# the hand-off constraints of both modes, on the routed layout at the slow corner. the
# port budgets count from the clock pin of the register nearest the mean clock arrival,
# so the slow corner's parasitics are read before the constraints of both modes, and the
# reference register is the routed tree's, as the sign-off times it
set ::clock_tree_built 1
set handoff $::env(HANDOFF_DIR)
set modes [dict create func $sdc_func shift $sdc_shift]
stage_libraries {slow}
read_db $::env(STAGE_IN)
dict for {mode sdc} $modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty [kit_libs slow]
}
read_spef $::env(SPEF)
dict for {mode sdc} $modes {
    set_mode $mode
    stage_constraints $sdc $mode
    write_sdc -digits 4 $handoff/$design.$mode.sdc
}
