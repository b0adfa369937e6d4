source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/common/clock_nets.tcl
source flow/common/spares.tcl
source flow/channel/config.tcl

set ::clock_tree_built 1
set folder $::env(STAGE_DIR)
stage_libraries {slow fast}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the start must be revision B's routed layout as released: the database, written out
# again, gives the DEF whose hash the release recorded
write_def $folder/start.def
set start_hash [lindex [exec sha256sum $folder/start.def] 0]
file delete $folder/start.def
if {$start_hash ne $::env(START_SHA256)} {
    error "eco: the start layout's DEF hash is $start_hash, not the release's $::env(START_SHA256)"
}
puts "eco: start layout $start_hash, as released"

stage_modes {slow fast} [dict create func $sdc_func shift $sdc_shift]

# the rule's gates: name, role in a spare cluster, output pin, and input pins with nets.
# a net is a gate's name, a deficit flop's output, or one of the design's nets below
set gates {
    lane0_3_n       inv   Y {A lane0_3}
    lane0_0_n       inv   Y {A lane0_0}
    lane1_3_n       inv   Y {A lane1_3}
    first_held_n    nand  Y {A reset_n B valid0}
    second_held_n   nand  Y {A reset_n B valid1}
    second_high     and   X {A valid1 B lane1_3}
    first_high      nor   Y {A valid1 B lane0_3_n}
    last_low_n_0    aoi   Y {A1 second_high A2 lane1_0 B1 first_high B2 lane0_0}
    last_low_n_1    aoi   Y {A1 second_high A2 lane1_1 B1 first_high B2 lane0_1}
    last_low_n_2    aoi   Y {A1 second_high A2 lane1_2 B1 first_high B2 lane0_2}
    deficit_next_0  nor   Y {A last_low_n_0 B first_held_n}
    deficit_next_1  nor   Y {A last_low_n_1 B first_held_n}
    deficit_next_2  nor   Y {A last_low_n_2 B first_held_n}
    first_borrow_0  and   X {A lane0_0_n B deficit_0}
    first_differ_1  xor   X {A lane0_1 B deficit_1}
    first_borrow_1  mux   X {S first_differ_1 A0 first_borrow_0 A1 deficit_1}
    first_differ_2  xor   X {A lane0_2 B deficit_2}
    first_below     mux   X {S first_differ_2 A0 first_borrow_1 A1 deficit_2}
    first_short_n   nand  Y {A lane0_3_n B first_below}
    first_short     nor   Y {A first_held_n B first_short_n}
    second_borrow_0 nor   Y {A lane1_0 B lane0_0_n}
    second_differ_1 xor   X {A lane1_1 B lane0_1}
    second_borrow_1 mux   X {S second_differ_1 A0 second_borrow_0 A1 lane0_1}
    second_differ_2 xor   X {A lane1_2 B lane0_2}
    second_below    mux   X {S second_differ_2 A0 second_borrow_1 A1 lane0_2}
    half_differ     aoi   Y {A1 lane0_3 A2 lane1_3 B1 lane0_3_n B2 lane1_3_n}
    half_same       inv   Y {A half_differ}
    second_long     nor   Y {A half_same B second_below}
    second_short    nor   Y {A second_held_n B second_long}
    short           or    X {A first_short B second_short}
    error_next      or    X {A error_prior B short}
}
set flops {deficit_0 deficit_next_0 deficit_1 deficit_next_1 deficit_2 deficit_next_2}

# the design's nets that the gates read
proc flop_output {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name"
    }
    [$inst findITerm Q] getNet
}

set design_nets {}
foreach bit {0 1 2 3} {
    dict set design_nets lane0_$bit [flop_output "u_edge.edge_lane0\[$bit\]\$_SDFF_PP0_"]
    dict set design_nets lane1_$bit [flop_output "u_edge.edge_lane1\[$bit\]\$_SDFF_PP0_"]
}
dict set design_nets valid0 [flop_output "u_edge.edge_valid\[0\]\$_SDFF_PP0_"]
dict set design_nets valid1 [flop_output "u_edge.edge_valid\[1\]\$_SDFF_PP0_"]

# the error register's next state is the inverted reset and the P2 error, in one AND
# gate. its output becomes an input of the last new gate, and its reset input the
# rule's reset
set error_flop [$block findInst "u_desc.latch_error_q\$_SDFF_PP0_"]
set error_input [$error_flop findITerm D]
set error_prior [$error_input getNet]
set error_gate ""
foreach iterm [$error_prior getITerms] {
    if {[$iterm isOutputSignal]} {
        set error_gate [$iterm getInst]
    }
}
set edge_error [flop_output "u_edge.edge_error\$_SDFF_PP0_"]
set reset_n ""
if {$error_gate ne "" && [string match sg13g2_and2_* [[$error_gate getMaster] getName]]} {
    foreach pin {A B} {
        set net [[$error_gate findITerm $pin] getNet]
        if {$net ne $edge_error} {
            set reset_n $net
        }
    }
}
if {$reset_n eq ""} {
    error "eco: the error register's next state is not an AND of edge_error and the reset"
}

# nets of a buffer, delay and inverter tree from a root net, each with its count of
# inversions
proc tree_nets {root} {
    set found [list $root 0]
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
                set next_parity $parity
            } elseif {[string match sg13g2_inv_* $master]} {
                set next_parity [expr {1 - $parity}]
            } else {
                continue
            }
            set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            if {$output eq "NULL"} continue
            lappend found $output $next_parity
            lappend queue $output $next_parity
        }
    }
    return $found
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [place_of [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    error "eco: [$net getName] has no driver"
}

proc place_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# the net of a buffer tree nearest a place, below its root, of the given inversion, with
# room for more loads under the sign-off's fanout limit of 8
proc tree_net {root parity loads x y} {
    set best ""
    set best_distance 0
    foreach {net net_parity} [lrange [tree_nets $root] 2 end] {
        if {$net_parity != $parity || [load_count $net] + $loads > 8} continue
        lassign [driver_place $net] net_x net_y
        set distance [expr {hypot($net_x - $x, $net_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no net of the tree of [$root getName] has room for $loads more loads"
    }
    return $best
}

set reset_tree [tree_nets [flop_output "reset_q\$_DFF_P_"]]
if {![dict exists $reset_tree $reset_n] || [dict get $reset_tree $reset_n] != 1} {
    error "eco: [$reset_n getName] is not the inverted reset_q"
}
dict set design_nets error_prior $error_prior

# the state flops join the chain ahead of the valid register, on its free-running clock
# leaf
set chain_next [$block findInst "u_edge.edge_valid\[0\]\$_SDFF_PP0_"]
set clock_net [[$chain_next findITerm CLK] getNet]
set scan_prior [[$chain_next findITerm SCD] getNet]
puts "eco: clock [$clock_net getName], scan in [$scan_prior getName]"

# spare clusters that are complete: every cell in place and on its tie net
set cluster_roles {}
foreach {role master} $spare_mix {
    dict incr cluster_roles [regsub {\d+$} $role ""]
}
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(flop|nand|nor|and|or|xor|mux|aoi|inv|buf)\d*$} [$inst getName] -> number kind]} continue
    set tie [$block findNet "[$inst getName]_tied"]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        if {[[$iterm getMTerm] getName] eq "RESET_B"} continue
        if {[$iterm getNet] ne $tie} {
            set number ""
        }
    }
    if {$number eq ""} continue
    dict lappend clusters [scan $number %d] $inst
}

# the anchor: the mean place of the registers that the rule reads and writes
set anchors [list $error_flop $chain_next]
dict for {name net} $design_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend anchors [$iterm getInst]
        }
    }
}
set anchor_x 0.0
set anchor_y 0.0
foreach inst $anchors {
    lassign [place_of $inst] x y
    set anchor_x [expr {$anchor_x + $x / [llength $anchors]}]
    set anchor_y [expr {$anchor_y + $y / [llength $anchors]}]
}

# the inverted reset from its tree, nearest the registers, so that no net passes the
# fanout limit
set reset_n [tree_net [flop_output "reset_q\$_DFF_P_"] 1 2 $anchor_x $anchor_y]
dict set design_nets reset_n $reset_n
puts "eco: reset [$reset_n getName], prior error [$error_prior getName]"

# fewest clusters: the nearest ones until every role is covered
set needed {}
foreach {name role output inputs} $gates {
    dict incr needed $role
}
dict set needed flop [expr {[llength $flops] / 2}]
set by_distance {}
dict for {number insts} $clusters {
    if {[llength $insts] != [dict size [dict create {*}$spare_mix]]} continue
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [place_of $inst] inst_x inst_y
        set x [expr {$x + $inst_x / [llength $insts]}]
        set y [expr {$y + $inst_y / [llength $insts]}]
    }
    lappend by_distance [list $number [expr {hypot($x - $anchor_x, $y - $anchor_y) / $dbu}]]
}
set chosen {}
set free {}
foreach entry [lsort -real -index 1 $by_distance] {
    set enough 1
    dict for {role count} $needed {
        if {![dict exists $free $role] || [llength [dict get $free $role]] < $count} {
            set enough 0
        }
    }
    if {$enough} break
    lassign $entry number distance
    lappend chosen $number
    puts [format "eco: cluster %02d, %.1f um from the registers" $number $distance]
    foreach inst [dict get $clusters $number] {
        regexp {^spare_\d+_([a-z]+)\d*$} [$inst getName] -> role
        dict lappend free $role $inst
    }
}

# first assignment in gate order, nearest cluster first, then swaps between cells of a
# role while they shorten the nets
set assigned {}
foreach {name role output inputs} $gates {
    set cells [dict get $free $role]
    dict set assigned $name [lindex $cells 0]
    dict set free $role [lrange $cells 1 end]
}
foreach {name next} $flops {
    set cells [dict get $free flop]
    dict set assigned $name [lindex $cells 0]
    dict set free flop [lrange $cells 1 end]
}

# pins of each net by gate name or design net, for the length estimate
set net_pins {}
foreach {name role output inputs} $gates {
    dict lappend net_pins $name $name
    foreach {pin net} $inputs {
        dict lappend net_pins $net $name
    }
}
foreach {name next} $flops {
    dict lappend net_pins $name $name
    dict lappend net_pins $next $name
}
dict lappend net_pins error_next error_register

proc pin_place {item} {
    if {$item eq "error_register"} {
        return [place_of $::error_flop]
    }
    place_of [dict get $::assigned $item]
}

proc net_length {net} {
    set points [lmap item [dict get $::net_pins $net] {pin_place $item}]
    if {[dict exists $::design_nets $net]} {
        foreach iterm [[dict get $::design_nets $net] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend points [place_of [$iterm getInst]]
            }
        }
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc total_length {} {
    set total 0.0
    foreach net [dict keys $::net_pins] {
        set total [expr {$total + [net_length $net]}]
    }
    return $total
}

set items_by_role {}
foreach {name role output inputs} $gates {
    dict lappend items_by_role $role $name
}
dict set items_by_role flop [dict keys [dict create {*}$flops]]
set length [total_length]
puts [format "eco: first assignment, %.0f um of nets" [expr {$length / $dbu}]]

# a move of an item onto another cell of its role, swapping where that cell is taken
proc try_move {role item cell} {
    set own [dict get $::assigned $item]
    set other ""
    dict for {name inst} $::assigned {
        if {$inst eq $cell} {
            set other $name
        }
    }
    dict set ::assigned $item $cell
    if {$other ne ""} {
        dict set ::assigned $other $own
    }
    set trial [total_length]
    if {$trial < $::length - 1} {
        set ::length $trial
        if {$other eq ""} {
            set cells [dict get $::free $role]
            set index [lsearch -exact $cells $cell]
            dict set ::free $role [lreplace $cells $index $index $own]
        }
        return 1
    }
    dict set ::assigned $item $own
    if {$other ne ""} {
        dict set ::assigned $other $cell
    }
    return 0
}

for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    dict for {role items} $items_by_role {
        foreach item $items {
            set cells [lmap name $items {dict get $assigned $name}]
            if {[dict exists $free $role]} {
                lappend cells {*}[dict get $free $role]
            }
            foreach cell $cells {
                if {$cell ne [dict get $assigned $item] && [try_move $role $item $cell]} {
                    set improved 1
                }
            }
        }
    }
    if {!$improved} break
}
puts [format "eco: assignment after %d passes, %.0f um of nets" $pass [expr {$length / $dbu}]]

# metal fill comes off before routing and goes back at the end
set fills [$block getFills]
foreach fill $fills {
    odb::dbFill_destroy $fill
}
puts "eco: [llength $fills] metal fill shapes removed"

set_routing_layers -signal $signal_layers -clock $trunk_layers
hook_trunk_layers [trunk_nets clk] $trunk_layers
lassign [split $signal_layers -] bottom top
global_route -start_incremental

# cut each used spare off its tie net and wire it. the tie cells stay, driving nothing
set touched {}
set changes [open $folder/changes.txt w]
puts $changes "# spare INSTANCE ROLE CLUSTER X_UM Y_UM (lower left) MASTER TIE_NET"
set new_nets {}
foreach {name role output inputs} $gates {
    set net [odb::dbNet_create $block eco_$name]
    dict set new_nets $name $net
}
foreach {name next} $flops {
    dict set new_nets $name [odb::dbNet_create $block eco_$name]
}

proc net_of {name} {
    if {[dict exists $::new_nets $name]} {
        return [dict get $::new_nets $name]
    }
    dict get $::design_nets $name
}

proc cut_spare {inst} {
    set tie [$::block findNet "[$inst getName]_tied"]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $tie} {
            $iterm disconnect
        }
    }
    dict set ::touched [$tie getName] $tie
    regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster role
    lassign [$inst getLocation] x y
    puts $::changes [format "spare %s %s %s %.2f %.2f %s %s" [$inst getName] $role $cluster \
        [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] [[$inst getMaster] getName] [$tie getName]]
}

proc join_pin {inst pin net} {
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    dict set ::touched [$net getName] $net
}

foreach {name role output inputs} $gates {
    set inst [dict get $assigned $name]
    cut_spare $inst
    join_pin $inst $output [net_of $name]
    foreach {pin net} $inputs {
        join_pin $inst $pin [net_of $net]
    }
}

# the error register's next state now comes through the rule's last gate
$error_input disconnect
join_pin $error_flop D [net_of error_next]

# the state flops, chained ahead of the valid register, each with the nearest scan
# enable net that has room. their reset pins stay tied high
set scan_in $scan_prior
foreach {name next} $flops {
    set inst [dict get $assigned $name]
    cut_spare $inst
    join_pin $inst D [net_of $next]
    join_pin $inst Q [net_of $name]
    join_pin $inst CLK $clock_net
    set scan_enable [tree_net [$block findNet scan_en] 0 1 {*}[place_of $inst]]
    join_pin $inst SCE $scan_enable
    join_pin $inst SCD $scan_in
    set scan_in [net_of $name]
}
[$chain_next findITerm SCD] disconnect
join_pin $chain_next SCD $scan_in
dict set touched [$error_prior getName] $error_prior

foreach {name net} $touched {
    set pins [lmap iterm [$net getITerms] {
        format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    puts $changes "net [$net getName] [expr {[string match eco_* [$net getName]] ? "new" : "changed"}] [join $pins]"
}
close $changes
foreach inst [dict values $assigned] {
    $inst setDoNotTouch 1
}

# every net whose pins changed is routed again, the rest stays
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
global_connect
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $folder/route_drc.rpt -verbose 1
if {[file size $folder/route_drc.rpt]} {
    error "the router left violations, see $folder/route_drc.rpt"
}

set rule [$block findNonDefaultRule $eol::trunk_rule]
set faults [trunk_spacing_faults clk $eol::trunk_layers $rule]
if {[llength $faults]} {
    error "eco: [llength $faults] trunk wires too near another net, such as [lindex $faults 0]"
}
set antennas [check_antennas -report_file $folder/antenna.rpt]
if {$antennas} {
    error "eco: $antennas antenna violations"
}

extract_parasitics -ext_model_file $::kit_rcx_rules -for_timing
foreach mode {func shift} {
    set_mode $mode
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}
set_mode func
report_checks -path_delay max -through [get_pins [[dict get $assigned error_next] getName]/X] -digits 3
foreach {name next} $flops {
    report_checks -path_delay min -to [get_pins [[dict get $assigned $name] getName]/D] -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

density_fill -rules flow/channel/fill.json
report_fill
check_placement -verbose
check_supplies
stage_save
