# every driver with a load must have its wires in the parasitics read. returns the count
# of drivers without them, which may drive nothing (an SRAM's unused outputs)
proc check_annotation {} {
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partly]} {
        error "no count of unannotated drivers in the annotation report"
    }
    set missing {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set driver [get_pins -quiet $name]
        if {![llength $driver]} {
            set driver [get_ports -quiet $name]
        }
        if {![llength $driver]} {
            error "unknown driver $name in the annotation report"
        }
        set net [get_nets -quiet -of_objects $driver]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "drivers with loads but without parasitics: [lrange $missing 0 9]"
    }
    return [expr {$bare + $partly}]
}

