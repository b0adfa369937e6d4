source flow/common/stage.tcl
source flow/channel/config.tcl

# the routed layout and its netlist. the hand-off constraints follow the extraction
# (handoff_sdc.tcl), since their port budgets need the routed layout's parasitics
set folder $::env(STAGE_DIR)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
read_db $::env(STAGE_IN)

write_db $folder/$design.odb
write_def $folder/$design.def
write_verilog $folder/$design.v
write_verilog $handoff/$design.v
