# Partition settings of a speed-grade trial

source flow/settings_au4.tcl

# Floorplan
# Keep release 1.2's outline. The floorplan sizes the partition from the netlist's cell area, and a netlist
# synthesized for a shorter period is larger. With the utilization set above what the cells fill, the row
# search stops at the least height of the macro column, 432 rows, which is the released outline.
set utilization 0.70

# Global route
# Write the database whatever the slack, because the trial is judged at global route and ends there
set route_least_slack -1000.0
