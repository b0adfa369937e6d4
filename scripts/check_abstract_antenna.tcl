set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

foreach name {CHECK_DB CHECK_LEF REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach name {CHECK_DB CHECK_LEF} {
    if {![file readable $::env($name)]} {
        error "$name names no readable file: $::env($name)"
    }
}

# a stated area passes within 1e-3 um2 or within 0.5% of the layout's sum
set tolerance_area 1e-3
set tolerance_ratio 0.005

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]

# layout side
proc antenna_sum {pairs} {
    set area 0.0
    foreach pair $pairs {
        set area [expr {$area + [lindex $pair 0]}]
    }
    return $area
}

set layout [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set gate 0.0
    set diff 0.0
    set diodes 0
    set others [list]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm hasDefaultAntennaModel]} {
                set area [antenna_sum [[$mterm getDefaultAntennaModel] getGateArea]]
                set gate [expr {$gate + $area}]
            }
            set area [antenna_sum [$mterm getDiffArea]]
            set diff [expr {$diff + $area}]
            if {$area > 0 && [[$mterm getMaster] getType] eq "CORE_ANTENNACELL"} {
                incr diodes
            }
        }
        foreach other [$net getBTerms] {
            if {$other ne $bterm} {
                lappend others [$other getName]
            }
        }
    }
    dict set layout [$bterm getName] [dict create direction [$bterm getIoType] net [expr {$net ne "NULL"}] \
        gate $gate diff $diff diodes $diodes others $others]
}

# abstract side. every line of a PIN section must be a statement known here, and
# the section must close with its own name
proc pin_append {key value} {
    global lef_pins pin
    set values [dict get $lef_pins $pin $key]
    lappend values $value
    dict set lef_pins $pin $key $values
}

set lef_pins [dict create]
set parse_errors [list]
set macro ""
set pin ""
set in_port 0
set line_number 0
set lef [open $::env(CHECK_LEF)]
while {[gets $lef line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string match #* [lindex $words 0]]} continue
    set keyword [lindex $words 0]

    if {$pin eq ""} {
        if {$keyword eq "MACRO"} {
            set macro [lindex $words 1]
        } elseif {$keyword eq "PIN"} {
            set pin [lindex $words 1]
            if {[llength $words] != 2} {
                lappend parse_errors "line $line_number: $line"
            }
            if {[dict exists $lef_pins $pin]} {
                lappend parse_errors "line $line_number: second section of pin $pin"
            }
            dict set lef_pins $pin [dict create direction "" use SIGNAL model OXIDE1 gate {} diff {} other_gate {}]
            set in_port 0
        }
        continue
    }

    if {$in_port} {
        if {$keyword eq "END" && [llength $words] == 1} {
            set in_port 0
        } elseif {$keyword ni {LAYER RECT POLYGON VIA CLASS WIDTH}} {
            lappend parse_errors "line $line_number: $line"
        }
        continue
    }

    if {$keyword eq "END"} {
        if {[lindex $words 1] ne $pin || [llength $words] != 2} {
            lappend parse_errors "line $line_number: pin $pin closed by '$line'"
        }
        set pin ""
        continue
    }
    if {$keyword eq "PORT" && [llength $words] == 1} {
        set in_port 1
        continue
    }
    if {[regexp {^\s*(DIRECTION|USE|SHAPE|ANTENNAMODEL)\s+(\S+)\s*;\s*$} $line -> keyword value]} {
        switch $keyword {
            DIRECTION { dict set lef_pins $pin direction $value }
            USE { dict set lef_pins $pin use $value }
            ANTENNAMODEL { dict set lef_pins $pin model $value }
        }
        continue
    }
    if {[regexp {^\s*(ANTENNA[A-Z]+)\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;\s*$} $line -> keyword value layer_name]
            && [string is double -strict $value]
            && ($layer_name eq "" || [$tech findLayer $layer_name] ne "NULL")} {
        switch $keyword {
            ANTENNAGATEAREA {
                if {[dict get $lef_pins $pin model] eq "OXIDE1"} {
                    pin_append gate $value
                } else {
                    pin_append other_gate $value
                }
                continue
            }
            ANTENNADIFFAREA {
                pin_append diff $value
                continue
            }
            ANTENNAPARTIALMETALAREA - ANTENNAPARTIALMETALSIDEAREA - ANTENNAPARTIALCUTAREA -
            ANTENNAMAXAREACAR - ANTENNAMAXSIDEAREACAR - ANTENNAMAXCUTCAR {
                continue
            }
        }
    }
    lappend parse_errors "line $line_number: $line"
}
close $lef
if {$pin ne ""} {
    lappend parse_errors "pin $pin has no END"
}
if {$macro ne $design} {
    lappend parse_errors "the LEF's macro is '$macro', the database's block is $design"
}

# comparison
proc stated {areas} {
    if {![llength $areas]} {
        return -
    }
    return [format %.4f [tcl::mathop::+ {*}$areas]]
}

proc compare_area {kind layout_area areas} {
    if {![llength $areas]} {
        return [list "no $kind area stated, layout has [format %.4f $layout_area] um2"]
    }
    set problems [list]
    if {[llength $areas] > 1} {
        lappend problems "$kind area split into [llength $areas] layer entries"
    }
    set lef_area [tcl::mathop::+ {*}$areas]
    set difference [expr {abs($lef_area - $layout_area)}]
    if {$difference > $::tolerance_area && $difference > $::tolerance_ratio * abs($layout_area)} {
        lappend problems [format "%s area %.4f um2 against %.4f um2 in the layout" $kind $lef_area $layout_area]
    }
    return $problems
}

set report [open $::env(REPORT) w]
puts $report [format "%-24s %-6s %10s %10s %10s %10s  %s" pin direction gate diff lef_gate lef_diff verdict]
set compared 0
set failed 0
set missing_lef 0
set missing_layout 0

foreach name [lsort -dictionary [dict keys $layout]] {
    set pin_layout [dict get $layout $name]
    set direction [dict get $pin_layout direction]
    set gate [dict get $pin_layout gate]
    set diff [dict get $pin_layout diff]
    set problems [list]
    set lef_gate -
    set lef_diff -
    if {![dict exists $lef_pins $name]} {
        lappend problems "missing from the LEF"
        incr missing_lef
    } else {
        set pin_lef [dict get $lef_pins $name]
        set lef_gate [stated [dict get $pin_lef gate]]
        set lef_diff [stated [dict get $pin_lef diff]]
        if {[dict get $pin_lef direction] ne $direction} {
            lappend problems "direction [dict get $pin_lef direction] in the LEF"
        }
        if {![dict get $pin_layout net]} {
            lappend problems "no net in the layout"
        }
        if {[llength [dict get $pin_layout others]]} {
            lappend problems "net shared with [join [dict get $pin_layout others] {, }]"
        }
        if {[llength [dict get $pin_lef other_gate]]} {
            lappend problems "gate area of another oxide model"
        }

        # an input must state its gates, an output its drivers, and every pin
        # whatever else its net holds
        set checked 0
        if {$direction in {INPUT INOUT} || $gate > 0 || [llength [dict get $pin_lef gate]]} {
            lappend problems {*}[compare_area gate $gate [dict get $pin_lef gate]]
            set checked 1
        }
        if {$direction in {OUTPUT INOUT} || $diff > 0 || [llength [dict get $pin_lef diff]]} {
            set diff_problems [compare_area diff $diff [dict get $pin_lef diff]]
            if {[dict get $pin_layout diodes] && ![llength [dict get $pin_lef diff]]} {
                set diff_problems [list [format "no diff area stated, layout has %.4f um2 with a diode" $diff]]
            }
            lappend problems {*}$diff_problems
            set checked 1
        }
        if {$checked} {
            incr compared
        } else {
            lappend problems "nothing to compare"
        }
    }
    set verdict [expr {[llength $problems] ? "FAIL [join $problems {; }]" : "pass"}]
    if {[llength $problems]} {
        incr failed
    }
    puts $report [format "%-24s %-6s %10.4f %10.4f %10s %10s  %s" $name $direction $gate $diff $lef_gate $lef_diff $verdict]
}

foreach name [lsort -dictionary [dict keys $lef_pins]] {
    set pin_lef [dict get $lef_pins $name]
    if {[dict exists $layout $name] || [dict get $pin_lef use] in {POWER GROUND}} continue
    puts $report [format "%-24s %-6s %10s %10s %10s %10s  %s" $name [dict get $pin_lef direction] - - \
        [stated [dict get $pin_lef gate]] [stated [dict get $pin_lef diff]] "FAIL missing from the layout"]
    incr missing_layout
    incr failed
}

foreach problem $parse_errors {
    puts $report "unparsed: $problem"
}

set result [expr {$failed || [llength $parse_errors] || !$compared ? "FAIL" : "PASS"}]
set summary [format "%s: %d pins, %d compared, %d failed, %d missing from the LEF, %d missing from the layout, %d unparsed lines" \
    $result [dict size $layout] $compared $failed $missing_lef $missing_layout [llength $parse_errors]]
puts $report $summary
close $report

puts $summary
if {$result ne "PASS"} {
    exit 1
}
