if {$::env(LEVEL) eq "top"} {
    source flow/top/views.tcl
} else {
    source flow/common/stage.tcl
    source flow/channel/config.tcl
}

# the placed design with its filler cells, as the fill stage will leave the rows
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
filler_placement $fill_cells
write_def $::env(DEF)
