# Top settings of a speed-grade trial

source flow/settings_rx.tcl

# Placement
# Place without the routability passes. Their cell inflation spread the top until its placed wire grew by
# about half, and every such draw at 8.70 ns overflowed the global route under partition 0's pins.
set grade_routability_driven 0

# Clock trees
# Bound the top's own tree at 0.15 ns. Under the release's 0.25 ns the builder left 270 and 315 ps in its
# own tree in runs G1 and G6, and the global routes spread the top's registers over 0.45 to 0.71 ns.
set cts_max_skew 0.15

# Global route
# Write the database whatever the slack, because the trial is judged at global route and ends there
set route_least_slack -1000.0
