# partition epe_channel in its own frame, as u_ch0 (R0, west of the spine)
set design epe_channel
set sdc_func constraints/epe_channel.func.sdc
set sdc_shift constraints/epe_channel.shift.sdc

# floorplan
# the width is one macro row and its gap. the height gives the target utilization
# over the first placed cell area (run c02) and is frozen since
set die_width 1059.84
set die_height 756.00
set target_utilization 48.0
set site CoreSite

# macros
set shape_master RM_IHPSG13_1P_256x64_c2_bm_bist
set desc_master RM_IHPSG13_1P_256x16_c2_bm_bist
set macro_gap_max 40.0
set macro_halo_x 20.0
set macro_halo_y 12.0

# pins on the spine edge, clear of the macro rows by the halo and a margin
set pin_layer Metal3
set clock_pin_layer Metal5
set pin_margin 10.0
set input_order {rst_n mk_data mk_run mk_first tw_en tw_sel tw_addr tw_data scan_en scan_in}
set output_order {sh_data sh_run sh_err scan_out}

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 50.4
set macro_strap_layer Metal5
set macro_strap_width 1.6
set macro_strap_pitch 12.0

# placement
set place_density 0.60

# routing
set signal_layers Metal2-Metal5
