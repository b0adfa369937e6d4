source flow/common/stage.tcl
source flow/channel/config.tcl

foreach lef [kit_lefs] {
    read_lef $lef
}
stage_libraries {slow fast}
read_verilog $::env(STAGE_IN)
link_design $design
stage_constraints $sdc_func

# a partition has no ring, so rows run to the die edge
set die [list 0 0 $die_width $die_height]
initialize_floorplan -site $site -die_area $die -core_area $die

# tracks on the cells' grid of 0.48 by 0.42 um
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

stage_save
