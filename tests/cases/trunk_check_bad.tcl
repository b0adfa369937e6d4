read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# root net, driven by the one buffer on the clk port
set port_net [[$block findBTerm clk] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1} {
    error "the clk port drives [llength $port_loads] pins, not the root buffer alone"
}
set root_buffer [[lindex $port_loads 0] getInst]
set root_net NULL
foreach iterm [$root_buffer getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
        set root_net [$iterm getNet]
    }
}
if {$root_net eq "NULL"} {
    error "root buffer [$root_buffer getName] drives no net"
}

# first clock pin of the given masters, in name order, moved off its leaf net. MOVE_INST,
# where given, narrows the cells to names that match it
set inst_pattern [expr {[info exists ::env(MOVE_INST)] ? $::env(MOVE_INST) : "*"}]
set names [lsort [lmap inst [$block getInsts] {
    if {![string match $::env(MOVE_MASTER) [[$inst getMaster] getName]]} continue
    if {![string match $inst_pattern [$inst getName]]} continue
    $inst getName
}]]
if {![llength $names]} {
    error "no cell $::env(MOVE_MASTER)"
}
set moved [[$block findInst [lindex $names 0]] findITerm $::env(MOVE_PIN)]
if {$moved eq "NULL"} {
    error "no pin $::env(MOVE_PIN) on [lindex $names 0]"
}
set leaf_net [$moved getNet]
if {$leaf_net eq "NULL" || [$leaf_net getName] eq [$root_net getName]} {
    error "[$moved getName] is not on a leaf net"
}
$moved disconnect
$moved connect $root_net
puts "moved [$moved getName] from [$leaf_net getName] to [$root_net getName]"

write_db $::env(BAD_DB)
set record [open $::env(MOVED) w]
puts $record "[$moved getName] [$root_net getName]"
close $record
