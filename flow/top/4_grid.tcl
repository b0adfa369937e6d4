source flow/top/views.tcl

top_open
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply pins of cells and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps over the spine's rows alone, centred on them
lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
set spine_w [expr {($spine_x1 - $spine_x0) / double($dbu)}]
set core_x0 [[$block getCoreArea] xMin]
set strap_count [expr {int($spine_w / $strap_pitch)}]
set strap_offset [expr {($spine_x0 - $core_x0) / double($dbu) \
    + ($spine_w - ($strap_count - 1) * $strap_pitch - $strap_pitch / 2.0 - $strap_width) / 2.0}]

# the spine's rails reach TopMetal2 only through the upright TopMetal1 straps, since
# TopMetal2 runs along the rails; TopMetal2 crosses the whole die to the partitions
define_pdn_grid -name spine -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid spine -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid spine -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -number_of_straps $strap_count
add_pdn_stripe -grid spine -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -extend_to_boundary

# a stack from a rail to a strap as wide as the strap would close the Metal2 to Metal5
# tracks under it over the spine's whole height, so the stacks keep to a few cuts
add_pdn_connect -grid spine -layers [list Metal1 $strap_layer] -max_columns $rail_via_columns
add_pdn_connect -grid spine -layers [list $strap_layer $top_strap_layer]

# partitions: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells $partition
add_pdn_connect -grid partitions -layers [list $strap_layer $top_strap_layer]

pdngen

# spare clusters over the spine's rows
source flow/common/spares.tcl
set places [spare_grid [spine_box] $spare_columns $spare_rows grid]
spare_clusters $places $spare_cluster_rows $spare_search $::env(STAGE_DIR)/spares.rpt
global_connect

check_supplies

stage_save
