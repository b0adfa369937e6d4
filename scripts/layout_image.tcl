source flow/common/kit.tcl

foreach lef [kit_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
