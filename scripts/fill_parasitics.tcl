source flow/common/kit.tcl

# the routed layout from its DEF, with the cell, SRAM and partition abstracts
foreach lef [concat [kit_lefs] $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# the extractor passes over fill, so each fill shape becomes a wire of a grounded net,
# which bounds the fill's floating capacitance from above
set fill_net [odb::dbNet_create $block FILL_GROUND]
$fill_net setSpecial
$fill_net setSigType GROUND
set wire [odb::dbSWire_create $fill_net ROUTED]
set count 0
foreach fill [$block getFills] {
    set box [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
    odb::dbFill_destroy $fill
    incr count
}
if {$count == 0} {
    error "no fill in $::env(DEF)"
}
puts "fill shapes as grounded wires: $count"

foreach {layer ohms} [kit_cut_resistance] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $::env(SPEF)
