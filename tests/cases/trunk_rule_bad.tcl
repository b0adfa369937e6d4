# a copy of a top whose first partition clock pin, in name order, hangs on a net that
# has lost its non-default rule. the net stays routed as it was, so the trunk report must
# fail on the rule of that net alone
source flow/common/clock_nets.tcl

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {"[[$inst getMaster] getName]/[[$iterm getMTerm] getName]" in $::clock_partition_pins} {
            lappend pins [$iterm getName]
        }
    }
}
if {![llength $pins]} {
    error "no partition clock pin in $::env(SOURCE_DB)"
}
set pin [lindex [lsort $pins] 0]
lassign [split $pin /] inst_name pin_name
set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
if {$net eq "NULL"} {
    error "$pin is on no net"
}
if {[$net getNonDefaultRule] eq "NULL"} {
    error "[$net getName] into $pin has no rule to take off"
}
$net setNonDefaultRule NULL
puts "took the rule off [$net getName], the net into $pin"

write_db $::env(BAD_DB)
set record [open $::env(MOVED) w]
puts $record "$pin [$net getName]"
close $record
