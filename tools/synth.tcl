# gatesyn tools/synth.tcl LEVEL FOLDER|NETLIST.v

lassign $argv level target
if {$target eq ""} {
    error "usage: gatesyn tools/synth.tcl LEVEL FOLDER|NETLIST.v"
}
if {[file extension $target] eq ".v"} {
    set folder [file dirname $target]
    set netlist $target
} else {
    set folder $target
}
file mkdir $folder
source flow/common/kit.tcl

# the design's top and files, from its description
set channel [open designs/$level.json]
set description [read $channel]
close $channel
regexp {"top"\s*:\s*"([^"]+)"} $description -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> listed
set files [regexp -all -inline {[^",\s]+} $listed]
# RTL_FILES replaces the list, for trials
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
    set files $::env(RTL_FILES)
}
set sdc [mode_sdc $level func]

# slow cells first, since the first library sets the units, then the SRAMs
foreach lib [kit_libs slow] {
    read_liberty $lib
}
read_lef $kit_tech_lef

# plain flops with a Q output only, each with a scan twin. scan flops, latches, delay
# and three-state cells are left to the layout steps
set_dont_use {sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}

# registers stay as written and with their polarity, so that sign-off pairs them with
# the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the top takes each partition as a black box
set boxes {}
if {$level eq "epe_top"} {
    set boxes {-blackbox epe_channel}
}
read_rtl -top $top -include rtl {*}$boxes {*}$files
link_design

# clock gates of the RTL stay, also those that are always open
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
synthesize -stages $folder/stages
report_results
if {![info exists netlist]} {
    set netlist $folder/$top.v
}
write_netlist $netlist

# cells, with and without buffers
set cells [get_cells -hierarchical *]
set buffers [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_buf_*"]
set registers [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_*df*"]
set channel [open $folder/cells.txt w]
puts $channel "cells [llength $cells]"
puts $channel "buffers [llength $buffers]"
puts $channel "cells_without_buffers [expr {[llength $cells] - [llength $buffers]}]"
puts $channel "registers [llength $registers]"
close $channel
report_cell_usage > $folder/cell_usage.rpt
report_checks -path_count 10 > $folder/paths.rpt
