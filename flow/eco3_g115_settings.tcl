# Partition settings for ECO 3 of the 115 MHz grade

source flow/settings_grade_au4.tcl
source flow/scan_cells.tcl

# Repair on the extracted routes after the edit. The grade's partition keeps about +0.21 ns of setup slack
# on its read stage and +0.10 ns of hold slack, so aims below those reach only the paths that the edit made.
set eco_setup_aim 0.1
set eco_hold_aim 0.03
set eco_rounds 3

# The fill stage reads the repaired database
set routed_stage 6_3_repair
