source flow/top/views.tcl

top_open

source flow/common/scan.tcl

set block [ord::get_db_block]
puts "scan: [scan_swap $block] flops swapped to their scan twins"

# no register of the top is left without scan
set plain {}
foreach register [all_registers -cells] {
    set inst [$block findInst [get_full_name $register]]
    if {[[$inst getMaster] isBlock]} continue
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "[llength $plain] registers without scan, such as [lrange $plain 0 4]"
}

stage_save
