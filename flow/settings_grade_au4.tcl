# Partition settings of a speed grade

source flow/settings_au4.tcl

# Floorplan
# Keep release 1.2's outline. The floorplan sizes the partition from the netlist's cell area, and a netlist
# synthesized for a shorter period is larger. With the utilization set above what the cells fill, the row
# search stops at the least height of the macro column, 432 rows, which is the released outline.
set utilization 0.70

# Clock trees
# The capture registers follow their delay buffer's B_CLK by the capture clock gate and its subtree, and
# buffers in front of B_CLK bring that offset from about 0.5 ns to under 0.30 ns on the final routes
set clock_roots flow/grade_clock_roots_au4.tcl
set clock_balance flow/grade_capture_offset.tcl
set offset_cell sg13g2_buf_2
set offset_aim 0.22
set offset_bound 0.30
set offset_floor 0.12
set offset_limit 4

# Repair on the extracted routes, with the touched nets routed again, where the routed partition misses
# these aims
set eco_setup_aim 0.08
set eco_hold_aim 0.04
set eco_rounds 2
set wiring_check tools/wiring_check.tcl

# Fill, on the repaired database
set routed_stage 5_3_eco
