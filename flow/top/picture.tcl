source flow/common/kit.tcl

foreach lef [kit_lefs] {
    read_lef $lef
}
read_lef $::env(PARTITION_VIEWS)/epe_channel.lef
read_def $::env(STAGE_IN)

# cells are drawn only where they span a few pixels, so the picture is drawn large
# and scaled down afterwards; the supply straps would hide the partitions
save_image -width 2400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(STAGE_DIR)/epe_top_large.png
