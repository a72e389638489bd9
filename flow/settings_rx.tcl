# Top settings

# Floorplan
set aspect 2.0
set site_width 0.48
set row_height 3.78
set channel 30.0
set end_margin 30.0
set fifo_gap 60.0
set east_room 200.0
# A keep-out of half a channel leaves the channels between partitions plain.
set keep_out 15.0
set partition_master vcat_au4

# Read-loop registers, held beside each partition's pins (P stands for the partition) and at the centre
# of the south band, by instance name
set partition_registers {
  {^u_read_path\.g_request\[P\]\.}
  {^u_read_path\.rd_req_valid\[P\]}
  {^u_read_path\.u_return_crossbar\.g_return\[P\]\.}
  {^u_read_path\.u_return_crossbar\.return_valid\[P\]}
  {^u_line_reg_P\.}
  {^u_rst_(core|line)_reg_P\.}
}
set partition_register_pins {^(rd_req_|rd_rsp_|line_|rst_)}
set pin_region_margin 20.0
set centre_registers {
  {^u_read_path\.u_read_scheduler\.issue_}
  {^u_read_path\.u_return_crossbar\.(word_|u_output_gate\.)}
}
set read_loop_density 0.4

# Units held in data-flow order during global placement, each with the logic that feeds only its registers:
# the member table with the scheduler from 250 um east of the west end, then the reinterleaver, the
# deframer and the output arbiter
set guide_scheduler_table {{^u_read_path\.u_member_table\.} {^u_read_path\.u_read_scheduler\.}}
set scheduler_table_west 250.0
set guide_reinterleaver {{^u_read_path\.u_reinterleaver\.}}
set guide_deframer {{^u_deframer\.}}
set guide_output_arbiter {{^u_arbiter\.}}
set guide_gap 20.0
# Lanes of 16 rows stay open north and south of the unit regions. The northern lane carries the buses to
# and from the four partitions' pin rows, and at 11 rows the global route took them round the west end.
set guide_lane 60.48
set unit_guide_density 0.7
set released_regions {scheduler_table reinterleaver deframer output_arbiter}

# Placement, with TopMetal2 left to chip power
set place_density 0.60
set signal_layers Metal2-TopMetal1

# Scan chains: the top's own flops on chains 16 to 18 (core) and 19 (line), stitched by location.
# The partitions' chains reach their ports through the RTL.
set scan_stitch 1
set scan_chains {clk_core {16 17 18} clk_line {19}}
set scan_band 40.0
# The top's chains keep their order: moving their ends across the south band overflowed the global
# route, and the four-state simulation shows their ends known after reset
set scan_end_on_reset 0

# Port buffers, so that the chip drives and loads one known cell at each pin
set port_buffers 1

# Clock trunks from the clock pins to taps at the centre of the south band, a buffer every trunk_spacing
# microns, with the line clock's trunk two rows south of the core clock's
set clock_roots flow/clock_roots_rx.tcl
set clock_ports {clk_core clk_line}
set trunk_offsets {0.0 -7.56}
set trunk_cell sg13g2_buf_8
set trunk_spacing 400.0

# Clock trees below the taps. Leaves drive at most eight pins, the library's fanout limit.
set cts_cluster_size 8
set cts_max_skew 0.25

# Partition clock pins delayed by up to six buffers, until the middle of each partition's window of clock
# arrivals is within 30 ps of the middle of the top's, with the view read at the leaves' slew aim of 84 ps
set clock_balance flow/clock_balance_rx.tcl
set balance_cell sg13g2_buf_2
set balance_slew 0.084
set balance_tolerance 0.03
set balance_limit 6

# Estimates of the clock trees and global routes, in ohm/um and fF/um at nominal, from a fit of the routed
# top's extraction. The platform's values read the worst paths up to 2 ns faster than the extraction.
set estimate_layer_rc {
  Metal2 {0.442 0.127}
  Metal3 {0.447 0.220}
  Metal4 {0.432 0.126}
  Metal5 {0.441 0.143}
  TopMetal1 {0.0107 0.140}
}
set estimate_via_resistance {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4}
set estimate_capacitance_scale 1.12

# Timing repair after the tree. The setup margin covers the estimates' spread against the extraction, in
# which nine in ten of the paths under 1 ns of slack read at most 0.15 ns too well. The FIFO macros' data
# pins hold for 0.34 ns at the fast corner, and with the general margin of 0.1 ns one of them missed by 5 ps
# in sign-off's extraction of the routed top, so their clock pins take a hold uncertainty of 0.1 ns in
# place of the constraints' 0.05 ns.
set setup_margin 0.15
set hold_margin 0.1
set macro_hold_uncertainty {RM_IHPSG13_2P_512x32_c2_bm_bist 0.1}

# Global route. Metal2 holds most of the cells' pin access, so it keeps the largest share back. Metal3 keeps
# only 5%, because the long horizontal nets to the partitions' pins overflowed its edges at 10%.
set route_adjustments {Metal2 0.3 Metal3 0.05 Metal4 0.1 Metal5 0.0 TopMetal1 0.0}
set antenna_cell sg13g2_antennanp
set port_diodes 1
set antenna_margin 10
set route_least_slack -0.05

# Repair on the extracted routes, as sign-off extracts them, with the touched nets routed again. It runs
# only where the routed top misses these aims, which stand a little above the limits of 0.05 ns setup and
# 0.02 ns hold for the new wires of the repaired nets.
set eco_setup_aim 0.08
set eco_hold_aim 0.04
set eco_rounds 2
set wiring_check tools/wiring_check.tcl

# Fill, on the repaired database
set routed_stage 5_3_eco
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
