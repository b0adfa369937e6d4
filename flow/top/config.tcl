# top epe_top: four partitions around a north-south spine
set design epe_top
set sdc_func [mode_sdc $design func]
set sdc_shift [mode_sdc $design shift]
set corners {slow fast}
set partition epe_channel
set partition_views $::env(PARTITION_VIEWS)

# floorplan: two columns of two partitions beside the spine, die from the partition
# outline; the core reaches past the partitions, rows lie in the spine alone
set spine_width 700.0
set channel_height 20.0
set margin_x 20.0
set margin_y 15.0
set core_space 5.0
set spine_halo 10.0
set site CoreSite

# pins: one track apart on Metal2 and Metal4 by turns, within the spine
set pin_slot 0.48
set pin_layers {Metal2 Metal4}

# power grid: Metal1 rails, TopMetal1 straps over the spine, TopMetal2 across the die
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 6.0
set strap_pitch 40.0
set top_strap_layer TopMetal2
set top_strap_width 10.0
set top_strap_pitch 60.0
set top_strap_offset 20.0
set rail_via_columns 2

# spare cells, fixed before placement: a grid of clusters over the spine's rows, port
# bands included
set spare_columns 3
set spare_rows 6
set spare_cluster_rows 3
set spare_search 60.0
set spare_reach 200.0

# placement: port registers in bands at the pins, filled to band_density. the control
# band is filled less, because the bus from the north band crosses it
set band_density 0.5
set control_density 0.3
set place_density 0.6
set scan_chains 4
set scan_first_port 16

# clock tree from the clk pin in the middle of the north edge, trunk on the layers of the
# end-of-life rule
set clock_layers Metal4-Metal5
# the grade's tree leaves out the weakest buffer, whose delay grows most at the slow
# corner: in mode shift every register is a port register, and a branch of buf_2 stages
# put the decoders 0.193 ns behind the mean there, 0.019 ns at the fast corner
set clock_buffers [expr {[grade] eq "g160" ? {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    : {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}]
set clock_root_buffer sg13g2_buf_16
set band_clock_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60.0
set clock_max_skew 0.08
set hold_margin 0.05
# transitions are repaired on the global route's wires to 10% under the limit, since the
# extraction reads long nets slower than that estimate: a buf_1 that the repair left
# driving four pins over a long wire read 0.81 ns at the sign-off, over the 0.8 ns limit
set repair_slew_margin 10

# routing
set signal_layers Metal2-TopMetal1
set route_adjustments {Metal2 0.40 Metal3 0.30 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
