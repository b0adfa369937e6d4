source flow/common/kit.tcl

# the routed layout from its DEF, with the cell, SRAM and partition abstracts
foreach lef [concat [kit_lefs] $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# nominal parasitics with the technology LEF's via resistance, which the make rule
# scales for each corner
foreach {layer ohms} [kit_cut_resistance] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $::env(SPEF)
