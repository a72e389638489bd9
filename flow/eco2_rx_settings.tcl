# Top settings for ECO 2

source flow/settings_rx.tcl
source flow/scan_cells.tcl

# Names of the cells and nets that the edit adds
set eco_prefix eco2_

# Detailed route of the edit in short calls of the router, with every wired net held dont_touch: a first
# pass, then a call of one iteration, and an unlimited call only where violations are left. The router's
# later iterations mostly move untouched neighbours aside. On the edit of the final ECO 2 patch an
# unlimited route after the first pass moved 551 untouched nets and the short calls 377.
set eco_route_iterations {0 1}

# Repair on the extracted routes after the edit. The released top has 0.394 ns of setup slack at the slow
# corner and 0.089 ns of hold slack at the fast corner, so aims below those reach only the paths that the
# edit made.
set eco_setup_aim 0.35
set eco_hold_aim 0.07
set eco_rounds 3

# The fill stage reads the repaired database
set routed_stage 6_3_repair
