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
