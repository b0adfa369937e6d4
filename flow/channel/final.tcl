source flow/common/stage.tcl
source flow/channel/config.tcl

# the layout, its netlist and the constraints of both modes as the tree left them
set ::clock_tree_built 1
set folder $::env(STAGE_DIR)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
stage_open_modes {slow} [dict create func $sdc_func shift $sdc_shift]

write_db $folder/$design.odb
write_def $folder/$design.def
write_verilog $folder/$design.v
write_verilog $handoff/$design.v
foreach mode {func shift} {
    set_mode $mode
    write_sdc -digits 4 $handoff/$design.$mode.sdc
}
