# partition epe_channel in its own frame, as u_ch0 (R0, west of the spine)
set design epe_channel
set sdc_func [mode_sdc $design func]
set sdc_shift [mode_sdc $design shift]

# floorplan
# the width is one macro row and its gap. the height is a whole number of rows of 3.78 um:
# revision D's 187 rows are the count whose utilization at placement with spares lies
# nearest the target at both grades, derived in the specification from the cell and SRAM
# areas at scan stitching of run r13 (revision B and C had 200 rows, 756.00 um)
set die_width 1059.84
set row_height 3.78
set die_rows 187
set die_height [format %.2f [expr {$die_rows * $row_height}]]
set site CoreSite

# utilization of the core by cells and SRAMs, fill and decap aside, read by both floorplan
# checks: the requirements' figure is held at placement with spares, at both grades; at
# scan stitching, where the continuous-integration check reads it, the band is wider,
# since placement adds the spares, the tie cells and the repairs
set target_utilization 48.0
set utilization_tolerance_placed 0.5
set utilization_tolerance_stitched 3.0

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

# spare cells, fixed before placement: a grid of clusters over the logic band, and four
# more at the units that a metal-only fix will most likely touch, two of them at the edge
# extractor. those places are the mean places of each unit's registers in revision D's
# own placement (run d01, with spares, the mean of both grades); the spare check reports
# each unit cluster's distance from its unit's register mean in the layout it reads
set spare_columns 4
set spare_rows 4
set spare_places {
    {u_edge 962 521}
    {u_edge 962 521}
    {u_timing 813 488}
    {u_merge 787 312}
}
set spare_cluster_rows 3
set spare_search 60.0
set spare_reach 150.0

# placement
set place_density 0.60

# scan chains, stitched in columns of the given width after global placement
set scan_chain_max 1000
set scan_column_width 20.0

# routing
set signal_layers Metal2-Metal5

# clock tree, with the trunk on the layers of the end-of-life rule
set trunk_layers Metal4-Metal5
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60.0
set clock_max_skew 0.10
set hold_margin 0.10

# the 160 MHz grade moves each SRAM's clock ahead of its capture registers by a tap on an
# earlier net of its branch and a chain of buffers. the offset is half of what the macro's
# input side keeps over its read path, at most what gives the read path its margin, and
# leaves the read hold its keep
set sram_clock_schedule [expr {[grade] eq "g160"}]
set sram_clock_buffer sg13g2_buf_8
set sram_clock_chain_max 2
set sram_clock_max_fanout 8
set sram_clock_read_margin 0.20
set sram_clock_hold_keep 0.30

# the grade's port registers must lie within 2% of its shorter period of their mean, and
# in mode shift that is every register: leaves more than 40% of that ahead of the mean at
# the clock tree stage get one more buffer, since routing spread them by up to 65 ps more
set leaf_trim_fraction [expr {[grade] eq "g160" ? 0.4 : 0}]
set leaf_trim_buffer sg13g2_buf_2

# routing capacity held back on each layer for global routing
set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
