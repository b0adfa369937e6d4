read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# the longest double-width wire of the root net, on Metal4 or Metal5
set root_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root_net NULL
foreach iterm [$root_buffer getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
        set root_net [$iterm getNet]
    }
}
if {$root_net eq "NULL" || [$root_net getWire] eq "NULL"} {
    error "no routed root net"
}
set longest {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
$iterator begin [$root_net getWire]
while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    set layer [$shape getTechLayer]
    if {[$layer getName] ni {Metal4 Metal5} || min([$shape getDX], [$shape getDY]) < 2 * [$layer getWidth]} continue
    set length [expr {max([$shape getDX], [$shape getDY])}]
    if {![llength $longest] || $length > [lindex $longest 0]} {
        set longest [list $length $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
}
if {![llength $longest]} {
    error "[$root_net getName] has no double-width wire on Metal4 or Metal5"
}

# a 1 um square of fill beside its middle, at the layer's own spacing, which is half the
# trunk rule's
lassign $longest length layer x0 y0 x1 y1
set gap [$layer getSpacing]
set side [expr {[[ord::get_db_block] getDbUnitsPerMicron]}]
if {$x1 - $x0 > $y1 - $y0} {
    set x [expr {($x0 + $x1) / 2}]
    odb::dbFill_create $block 0 0 $layer $x [expr {$y1 + $gap}] [expr {$x + $side}] [expr {$y1 + $gap + $side}]
} else {
    set y [expr {($y0 + $y1) / 2}]
    odb::dbFill_create $block 0 0 $layer [expr {$x1 + $gap}] $y [expr {$x1 + $gap + $side}] [expr {$y + $side}]
}
puts "fill beside [$root_net getName] on [$layer getName], [expr {double($gap) / $side}] um away"

write_db $::env(BAD_DB)
set record [open $::env(MOVED) w]
puts $record [$root_net getName]
close $record
