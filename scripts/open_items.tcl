# items of the own checks that fail and are listed open in OPEN_ITEMS, one name and its
# reason a line. a listed item is reported as OPEN; one that passes, or a name that no
# check reports, fails, so that the list stays true
set open_known {utilization}
set open_items {}
set open_seen {}
if {[info exists ::env(OPEN_ITEMS)] && $::env(OPEN_ITEMS) ne ""} {
    set channel [open $::env(OPEN_ITEMS)]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\S+)\s+(\S.*)$} $line -> name reason]} {
            close $channel
            error "open items: line not understood in $::env(OPEN_ITEMS): $line"
        }
        if {$name ni $open_known} {
            close $channel
            error "open items: $name in $::env(OPEN_ITEMS) is no item of the own checks"
        }
        dict set open_items $name $reason
    }
    close $channel
}

proc item_result {item ok text} {
    if {![dict exists $::open_items $item]} {
        result $ok $text
        return
    }
    dict set ::open_seen $item 1
    if {$ok} {
        result 0 "$text, but $item is listed open in $::env(OPEN_ITEMS)"
    } else {
        puts "OPEN: $text ([dict get $::open_items $item])"
    }
}

# every listed item of this check must have been reported
proc open_items_reported {items} {
    foreach item [dict keys $::open_items] {
        if {$item in $items && ![dict exists $::open_seen $item]} {
            result 0 "$item is listed open in $::env(OPEN_ITEMS) but was not reported"
        }
    }
}
