source flow/common/spares.tcl

foreach name {SOURCE_DB ECO_DB FOLDER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare eco case: $name is not set"
    }
}
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clusters [lsort -integer -unique [lmap inst [$block getInsts] {
    if {![regexp {^spare_(\d{2})_} [$inst getName] -> digits]} continue
    scan $digits %d
}]]
if {[llength $clusters] < 2} {
    error "spare eco case: fewer than two spare clusters in $::env(SOURCE_DB)"
}
set first [lindex $clusters 0]
set second [lindex $clusters 1]

# the first two nets in name order that a logic cell drives
set signals {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match spare_* [[$driver getInst] getName]]
        || [string match sg13g2_tie* [$master getName]]} continue
    lappend signals $net
    if {[llength $signals] == 2} break
}
if {[llength $signals] < 2} {
    error "spare eco case: fewer than two logic nets in $::env(SOURCE_DB)"
}

# the first cluster's nand0 off its tie net: its inputs onto the two nets, its output
# onto a new net without a load. dont_touch is lifted from the cell and its tie net
# meanwhile, because odb refuses to change a pin of either
set inst [$block findInst [spare_name $first nand0]]
set tie_net [$block findNet [spare_name $first nand0_tied]]
$inst setDoNotTouch 0
$tie_net setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm B] disconnect
[$inst findITerm A] connect [lindex $signals 0]
[$inst findITerm B] connect [lindex $signals 1]
set output [odb::dbNet_create $block eco_spare_out]
[$inst findITerm Y] connect $output
$tie_net setDoNotTouch 1
$inst setDoNotTouch 1
write_db $::env(ECO_DB)

proc spare_line {inst cluster role} {
    lassign [$inst getLocation] x y
    format "spare %s %s %02d %.2f %.2f %s %s" [$inst getName] $role $cluster [expr {double($x) / $::dbu}] \
        [expr {double($y) / $::dbu}] [[$inst getMaster] getName] [spare_name $cluster ${role}_tied]
}

proc write_file {path lines} {
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

# the right list, one without the nand, and one with a nor of the second cluster that is
# still tied, each with the line that the check must fail it for, as must the check
# without a list
set nets [list \
    "net [[lindex $signals 0] getName] existing [$inst getName]/A" \
    "net [[lindex $signals 1] getName] existing [$inst getName]/B" \
    "net eco_spare_out new [$inst getName]/Y"]
set tied [$block findInst [spare_name $second nor0]]
set folder $::env(FOLDER)
write_file $folder/right.txt [concat [list "# spares and nets of the ECO" [spare_line $inst $first nand0]] $nets]
write_file $folder/short.txt [concat [list "# spares and nets of the ECO"] $nets]
write_file $folder/stale.txt [concat [list "# spares and nets of the ECO" [spare_line $inst $first nand0] \
    [spare_line $tied $second nor0]] $nets]
write_file $folder/none.expected [list "FAIL: [$inst getName]/A is on [[lindex $signals 0] getName], driven by\
    [[[[lindex $signals 0] getFirstOutput] getInst] getName], not by [spare_name $first tie_nand0]"]
write_file $folder/short.expected [list "FAIL: [$inst getName] is used but not in the change list"]
write_file $folder/stale.expected [list "FAIL: [$tied getName] is in the change list but still tied"]
puts "spare eco case: [$inst getName] on [[lindex $signals 0] getName] and [[lindex $signals 1] getName],\
    [$tied getName] still tied"
