source flow/common/spares.tcl

foreach name {SOURCE_DB CASE BAD_DB EXPECTED} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare check case: $name is not set"
    }
}
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set clusters [lsort -integer -unique [lmap inst [$block getInsts] {
    if {![regexp {^spare_(\d{2})_} [$inst getName] -> digits]} continue
    scan $digits %d
}]]
if {![llength $clusters]} {
    error "spare check case: no spares in $::env(SOURCE_DB)"
}
set first [lindex $clusters 0]
set last [lindex $clusters end]

# an edit of a spare and its pins, with dont_touch lifted from the cell and its nets
# meanwhile, because odb refuses to change a pin of either
proc edit_spare {inst script} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isDoNotTouch]} continue
        set net
    }]
    foreach object [concat [list $inst] $nets] {
        $object setDoNotTouch 0
    }
    uplevel 1 [list set inst $inst]
    uplevel 1 $script
    foreach net $nets {
        $net setDoNotTouch 1
    }
    if {[$block findInst $name] ne "NULL"} {
        $inst setDoNotTouch 1
    }
}

# one fault, and the FAIL line that the spare check must write for it
switch -- $::env(CASE) {
    input {
        # the first cluster's nand0 input A onto the first net that a logic cell drives
        set inst [$block findInst [spare_name $first nand0]]
        set pin [$inst findITerm A]

        set logic ""
        foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
            if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set master [[$driver getInst] getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match spare_* [[$driver getInst] getName]]
                || [string match sg13g2_tie* [$master getName]]} continue
            set logic $net
            break
        }
        if {$logic eq ""} {
            error "spare check case: no logic net in $::env(SOURCE_DB)"
        }
        edit_spare $inst {
            $pin disconnect
            $pin connect $logic
        }
        set expected "FAIL: [$inst getName]/A is on [$logic getName], driven by [[[$logic getFirstOutput] getInst] getName], not by [spare_name $first tie_nand0]"
    }
    output {
        # a buffer as the load of the first cluster's inverter
        set inst [$block findInst [spare_name $first inv]]
        set net [odb::dbNet_create $block bad_load_net]
        edit_spare $inst {
            [$inst findITerm Y] connect $net
        }
        set load [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] bad_load]
        $load setLocation {*}[$inst getLocation]
        $load setPlacementStatus PLACED
        [$load findITerm A] connect $net
        set expected "FAIL: [$inst getName]/Y drives 1 load on bad_load_net"
    }
    cluster {
        # the last cluster without its xor
        edit_spare [$block findInst [spare_name $last xor]] {
            odb::dbInst_destroy $inst
        }
        set expected [format "FAIL: cluster %02d incomplete, without xor" $last]
    }
    unit {
        # the partition's first unit cluster moved 100 um west of its place, away from
        # its unit's registers
        source flow/common/kit.tcl
        source flow/channel/config.tcl
        set cluster [expr {$spare_columns * $spare_rows}]
        set unit [lindex $spare_places 0 0]
        set shift [expr {100 * [$block getDbUnitsPerMicron]}]
        foreach inst [$block getInsts] {
            if {![string match [spare_name $cluster *] [$inst getName]]} continue
            edit_spare $inst {
                lassign [$inst getLocation] x y
                $inst setPlacementStatus PLACED
                $inst setLocation [expr {$x - $shift}] $y
                $inst setPlacementStatus FIRM
            }
        }
        set expected "FAIL: [lindex [spare_unit_distance $block $cluster $unit $spare_search] 1]"
    }
    default {
        error "spare check case: no case $::env(CASE)"
    }
}

write_db $::env(BAD_DB)
set channel [open $::env(EXPECTED) w]
puts $channel $expected
close $channel
puts "spare check case $::env(CASE): $expected"
