source flow/common/stage.tcl
source flow/channel/config.tcl

stage_open {slow fast} $sdc_func

source flow/common/scan.tcl

set block [ord::get_db_block]
puts "scan flops: [scan_swap $block]"

stage_save
