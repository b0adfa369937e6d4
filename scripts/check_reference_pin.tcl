source flow/common/stage.tcl

# the register that a hand-off SDC counts its port budgets from, against the one that
# the routed layout's arrivals give at the slow corner: the clock pin nearest the mean
# clock arrival of the tree, as the constraints choose it. one level and one mode in
# each session: the hand-off netlist, the partitions' views where the level holds them,
# the slow corner's hand-off parasitics, and the hand-off SDC, which defines the clock
foreach name {LEVEL MODE NETLIST SPEF SDC REPORT} {
    if {![info exists ::env($name)]} {
        error "reference pin: $name is not set"
    }
}
set liberty [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY) : {}}]
foreach file [concat $liberty [list $::env(NETLIST) $::env(SPEF) $::env(SDC)]] {
    if {![file exists $file]} {
        error "reference pin: no file $file"
    }
}

# the pins that the SDC names as reference, from its text
set channel [open $::env(SDC)]
set text [read $channel]
close $channel
set named [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
set named [lmap item $named {regsub {^-reference_pin \[get_pins \{(.*)\}\]$} $item {\1}}]
if {[llength $named] != 1} {
    error "reference pin: $::env(SDC) names [llength $named] reference pins, one expected: $named"
}
set named [lindex $named 0]

stage_libraries {slow}
foreach lib $liberty {
    read_liberty -corner slow $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)
with_output_to_variable messages {
    read_sdc $::env(SDC)
}
set warnings [regexp -all -inline -line {^\[WARNING .*$} $messages]
if {[llength $warnings]} {
    error "reference pin: $::env(SDC): [llength $warnings] warnings while reading\n[join $warnings \n]"
}

# the register nearest the mean arrival of the routed tree, as the constraints choose it
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set choice [at_mean_arrival clk]
set index [lsearch -exact $choice -reference_pin]
if {$index < 0} {
    error "reference pin: the arrivals give no reference register: $choice"
}
set expected [get_full_name [lindex $choice $index+1]]

set line [format "%s %s: the SDC counts from %s, the routed slow-corner arrivals give %s" \
    $::env(LEVEL) $::env(MODE) $named $expected]
set report [open $::env(REPORT) w]
if {$named eq $expected} {
    puts $report "PASS: $line"
} else {
    puts $report "FAIL: $line"
}
close $report
puts $line
if {$named ne $expected} {
    error "reference pin: $line"
}
