# cell views as the flow platform carries them, which the sign-off reads too, and the
# SRAMs from the kit
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit_rc $kit_platform/setRC.tcl
set kit_rcx_rules $kit_platform/IHP_rcx_patterns.rules
set kit_tech_lef $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef $kit_platform/lef/sg13g2_stdcell.lef
set kit_macros {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# cell and SRAM views of each corner. the SRAMs have no -40 C view, so the fast corner
# takes their -55 C one
set kit_corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc kit_libs {corner} {
    lassign [dict get $::kit_corners $corner] cells srams
    set libs [list $::kit_platform/lib/sg13g2_stdcell_$cells.lib]
    foreach macro $::kit_macros {
        lappend libs $::kit_sram/lib/${macro}_$srams.lib
    }
    return $libs
}

proc kit_lefs {} {
    set lefs [list $::kit_tech_lef $::kit_cell_lef]
    foreach macro $::kit_macros {
        lappend lefs $::kit_sram/lef/$macro.lef
    }
    return $lefs
}

# cut resistance of each cut layer as the technology LEF gives it, in ohms
proc kit_cut_resistance {} {
    set channel [open $::kit_tech_lef]
    set text [read $channel]
    close $channel
    set cuts {}
    set layer ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^LAYER (\S+)$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
            lappend cuts $layer $ohms
            set layer ""
        } elseif {$layer ne "" && $line eq "END $layer"} {
            if {$cut} {
                error "kit_cut_resistance: cut layer $layer has no resistance in $::kit_tech_lef"
            }
            set layer ""
        }
    }
    if {[llength $cuts] != 14} {
        error "kit_cut_resistance: [expr {[llength $cuts] / 2}] cut layers in $::kit_tech_lef, 7 expected"
    }
    return $cuts
}

# the platform's wire and via values for estimates. its via values (2 ohm and less) also
# overwrite the cut resistance that extraction reads, a tenth of the technology LEF's and
# of what the sign-off extracts with, so every cut layer gets the LEF's value back, for
# estimates and extraction alike
proc kit_apply_rc {} {
    source $::kit_rc
    foreach {layer ohms} [kit_cut_resistance] {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# the grade being built, empty for release 1.0 and g160 for the 160 MHz grade
proc grade {} {
    expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}
}

# the grade has its own constraints of mode func, and shares mode shift with release 1.0
proc mode_sdc {design mode} {
    if {$mode eq "func" && [grade] ne ""} {
        return constraints/${design}_[grade].func.sdc
    }
    return constraints/$design.$mode.sdc
}
