source flow/common/kit.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

proc stage_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [kit_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# every warning while the constraints are read stops the stage, so that a name that
# matches nothing, or a delay without its clock, is never passed over. the tool layer
# names the few that are expected (hook_expected_sdc_warning)
proc stage_constraints {sdc {mode ""}} {
    set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
    with_output_to_variable messages {
        read_sdc {*}$options $sdc
    }
    puts -nonewline $messages
    set warnings [lmap line [regexp -all -inline -line {^\[WARNING .*$} $messages] {
        if {[hook_expected_sdc_warning $line]} continue
        set line
    }]
    if {[llength $warnings]} {
        error "$sdc: [llength $warnings] warnings while reading\n[join $warnings \n]"
    }
    kit_apply_rc
}

# the database of the stage before, with the libraries of the corners given
proc stage_open {corners sdc} {
    stage_libraries $corners
    read_db $::env(STAGE_IN)
    stage_constraints $sdc
}

# a routed layout at one mode: its parasitics are read before the constraints, whose
# port budgets count from the register nearest the mean clock arrival of the tree as
# those parasitics time it
proc stage_open_routed {corners sdc spef} {
    stage_libraries $corners
    read_db $::env(STAGE_IN)
    read_spef $spef
    stage_constraints $sdc
}

# every mode in a scene for each corner, so that repairs see the scan paths too
proc stage_open_modes {corners modes} {
    stage_libraries $corners
    read_db $::env(STAGE_IN)
    stage_modes $corners $modes
}

proc stage_modes {corners modes} {
    dict for {mode sdc} $modes {
        set_mode $mode
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [kit_libs $corner]
        }
        stage_constraints $sdc $mode
    }
    set_mode [lindex [dict keys $modes] 0]
}

proc stage_save {} {
    set folder $::env(STAGE_DIR)
    set name [file tail $folder]
    write_db $folder/$name.odb
    write_def $folder/$name.def
    write_verilog $folder/$name.v
}
