source flow/top/views.tcl
source flow/common/clock_nets.tcl
source flow/common/spares.tcl

top_open_modes
estimate_parasitics -placement

# the port registers of each band hang from one buffer at the band's centre, so that
# they share their whole path from the root and the tree below the buffer spans one band
# alone. clocked from branches of different depth, the south band's registers lay
# 0.2 ns apart at the slow corner, which set both the port-register spread and the
# worst hold paths (scan shifts between them)
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set band_master [[ord::get_db] findMaster $band_clock_buffer]
foreach name {north_ports south_ports} {
    set group [$block findGroup $name]
    set flops [lmap inst [$group getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set inst
    }]
    set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
    set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

    set buffer [odb::dbInst_create $block $band_master ${name}_clock]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $group addInst $buffer
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $net
    foreach flop $flops {
        set pin [$flop findITerm CLK]
        $pin disconnect
        $pin connect $net
    }
    puts "band $name: [llength $flops] registers behind [$buffer getName]"
}
detailed_placement

# one tree from the clk pin in the middle of the north edge to the port registers, the
# decoders and the four partitions' clk pins. the partitions' timing views carry their
# insertion delay, which the tree balances against the registers of the top. leaf
# clusters stay within the kit's fanout limit of 8, and the skew bound keeps the
# north and south port registers together.
# while any register is off the clock, the tree builder keeps its new buffers out of the
# port bands' groups, which left the band trees 300 um from their registers and their
# clock transition at 166 ps at the typical corner. the spare flops are taken out for
# the tree and put back at their fixed places
set spare_flops [spare_flops_remove]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -apply_ndr none
spare_flops_restore $spare_flops
report_cts

# the root buffer moves under the clk pin, into the north band, so that the port net is
# little more than pin access. left 350 um to the south, the net's end at the die edge was routed 30 um along
# Metal5 as taper at single width (run t14). the move adds only to the path that every
# register shares
set root [lindex [lmap iterm [$clock_net getITerms] {$iterm getInst}] 0]
if {[llength [$clock_net getITerms]] != 1} {
    error "the clk port net drives [llength [$clock_net getITerms]] pins, not the root buffer alone"
}
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set root_box [[$root getMaster] getWidth]
$root setLocation [expr {$pin_x - $root_box / 2}] [expr {$pin_y - 4 * [[$root getMaster] getHeight]}]
[$block findGroup north_ports] addInst $root
puts "root buffer [$root getName] under the clk pin"

# trunk nets, from the root to the last buffer before the leaves, get the rule of double
# width and spacing. the nets into the partitions' clk pins are among them, since each
# partition's own root buffer and tree lie behind its pin
set trunk 0
dict for {net kind} [clock_nets clk] {
    if {$kind eq "trunk"} {
        assign_ndr -ndr $eol::trunk_rule -net $net
        incr trunk
    }
}
puts "clock trunk nets under $eol::trunk_rule: $trunk"

# port budgets follow the tree from here on
set ::clock_tree_built 1
dict for {mode sdc} [list func $sdc_func shift $sdc_shift] {
    set_mode $mode
    stage_constraints $sdc $mode
}
set_mode func
estimate_parasitics -placement
report_clock_skew -digits 3

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
band_adopt
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
top_report slack report_worst_slack -max -digits 3
top_report tns report_tns -digits 3
top_report hold report_worst_slack -min -digits 3
top_report skew report_clock_skew -digits 3
top_report setup report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 3
top_report hold_paths report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 3
top_report electrical report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

stage_save
