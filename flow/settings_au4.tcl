# Partition settings

# Floorplan
set aspect 1.6
set utilization 0.52
set site_width 0.48
set row_height 3.78
set keep_out 5.0
# Least channel between facing buffers: their 166 wires take 90% of its Metal3 tracks less the route's
# reserve and of its Metal5 tracks less the straps. The rows that the utilization asks for widen it.
set channel 44.0
set channel_registers {u_bank_read.u_capture_%d. u_buffer_write.g_bank[%d].}
set read_loop_registers u_bank_read.*
set return_register u_bank_read.return_data_q*
set return_mux_depth 2
set read_loop_density 0.4
set read_loop_share 0.5

# Placement. At a target density of 0.65 the placer packed the south of the logic column and left its
# north third empty, with Metal2 short of tracks in the packed part.
set place_density 0.55
set released_regions {channel_*}
# Draw into the channels the buffers that timing-driven placement makes for the channel registers alone
# (resets, scan enables, hold selects). The regions keep them out, and a leaf of such a tree left at the
# mouth puts one more net across it.
set region_buffers flow/region_buffers.tcl
set signal_layers Metal2-Metal5

# Scan chains: 1 once the flow stitches them, and the target check then traces every chain
set scan_stitch 1
set scan_chains {clk_core {0 1} clk_line {2 3}}
set scan_band 40.0
# End each chain on a flop that a reset port clears, so scan_out is known after reset
set scan_end_on_reset 1

# Port buffers, so that the top drives and loads one known cell at each pin
set port_buffers 1

# Clock trees
set clock_roots flow/clock_roots_au4.tcl
set clock_root_cell sg13g2_buf_8
set cts_cluster_size 8
set cts_max_skew 0.35

# Timing repair after the tree
set setup_margin 0.0
set hold_margin 0.1

# Global route. The channels carry two macros' wires on Metal3 and Metal5 alone, and the detailed route
# takes seconds at this size, so little capacity is held back, most of it on Metal2 for pin access.
set route_adjustments {Metal2 0.4 Metal3 0.1 Metal4 0.1 Metal5 0.0}
set antenna_cell sg13g2_antennanp
set port_diodes 1
set antenna_margin 10
set route_least_slack -0.05

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
