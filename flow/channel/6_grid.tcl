source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/channel/config.tcl

stage_open {slow fast} $sdc_func

# supplies of the cells and of the SRAMs, whose array supply is VDD too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, Metal1 rails joined to TopMetal1 straps, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAM grid, Metal5 straps across the upright Metal4 supply pins, joined to the straps above
define_pdn_grid -name sram -macro -cells [list $shape_master $desc_master] -voltage_domains CORE
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $strap_layer]

pdngen

# pdngen also makes pin shapes where the rails and the SRAM straps meet the die edge.
# supply pins stay on the strap layer alone, where the top joins them
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $strap_layer} {
                odb::dbBox_destroy $box
            }
        }
    }
}

# spare clusters on the band between the SRAM rows, which the rows span
source flow/common/spares.tcl
set boxes [lmap row [[ord::get_db_block] getRows] {$row getBBox}]
set band [list \
    [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
set places [concat [spare_grid $band $spare_columns $spare_rows grid] $spare_places]
spare_clusters $places $spare_cluster_rows $spare_search $::env(STAGE_DIR)/spares.rpt
global_connect

check_supplies

stage_save
