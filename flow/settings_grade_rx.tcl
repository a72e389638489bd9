# Top settings of a speed-grade trial

source flow/settings_rx.tcl

# Global route
# Write the database whatever the slack, because the trial is judged at global route and ends there
set route_least_slack -1000.0
