# Partition settings for ECO 1

source flow/settings_au4.tcl
source flow/scan_cells.tcl

# Repair on the extracted routes after the edit. The released partition has 1.45 ns of setup slack and
# 0.087 ns of hold slack there at its worst, so aims below those reach only the paths that the edit made.
# Sizing the new cells gives the edit's worst path 0.97 ns. An aim of 1.0 ns had repair buffer 52 more
# cells for the last 34 ps, which took the ECO past its 300 added cells, so the aim stays below that.
set eco_setup_aim 0.9
set eco_hold_aim 0.03
set eco_rounds 3

# The fill stage reads the repaired database
set routed_stage 6_3_repair
set wiring_check tools/wiring_check.tcl
