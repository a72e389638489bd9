# Partition settings of a speed-grade trial

source flow/settings_au4.tcl

# Floorplan
# Keep release 1.2's outline. The floorplan sizes the partition from the netlist's cell area, and a netlist
# synthesized for a shorter period is larger. With the utilization set above what the cells fill, the row
# search stops at the least height of the macro column, 432 rows, which is the released outline.
set utilization 0.70

# Clock trees
# The capture registers follow their delay buffer's B_CLK by the capture clock gate and its subtree
set clock_roots flow/grade_clock_roots_au4.tcl

# Global route
# Write the database whatever the slack, because the trial is judged at global route and ends there
set route_least_slack -1000.0
