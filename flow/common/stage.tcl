source flow/common/kit.tcl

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
# matches nothing, or a delay without its clock, is never passed over
proc stage_constraints {sdc} {
    with_output_to_variable messages {
        read_sdc $sdc
    }
    puts -nonewline $messages
    set warnings [regexp -all -inline -line {^\[WARNING .*$} $messages]
    if {[llength $warnings]} {
        error "$sdc: [llength $warnings] warnings while reading\n[join $warnings \n]"
    }
    source $::kit_rc
}

# the database of the stage before, with the libraries of the corners given
proc stage_open {corners sdc} {
    stage_libraries $corners
    read_db $::env(STAGE_IN)
    stage_constraints $sdc
}

proc stage_save {} {
    set folder $::env(STAGE_DIR)
    set name [file tail $folder]
    write_db $folder/$name.odb
    write_def $folder/$name.def
    write_verilog $folder/$name.v
}
