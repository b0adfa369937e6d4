# commands of laypnr's own that the layout stages reach through a proc of the same
# name in every place-and-route tool

# set_routing_layers -clock held the trunk nets only as far as global routing went:
# the detailed router left short ones wholly on Metal2 and Metal3. laypnr's own
# per-net layers keep them on the trunk layers, pin access aside
proc hook_trunk_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}

# warnings of laypnr's timer that the constraints are expected to raise: STA-1556 only
# says that a mode has a scene for each corner, and STA-3793 comes where mode func ties
# scan_en at a partition's timing view, which carries the scan arcs of both modes; it
# is passed over for those pins alone
proc hook_expected_sdc_warning {line} {
    if {[string match {\[WARNING STA-1556\]*} $line]} {
        return 1
    }
    if {[regexp {^\[WARNING STA-3793\] [^:]*: (.*)\.$} $line -> pins]} {
        set names [split [string map {", " ,} $pins] ,]
        return [expr {[llength $names] && ![llength [lsearch -all -inline -not -glob $names u_ch*/scan_en]]}]
    }
    return 0
}
