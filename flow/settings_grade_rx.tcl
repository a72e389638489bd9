# Top settings of a speed grade

source flow/settings_rx.tcl

# Placement
# Place without the routability passes. Their cell inflation spread the top until its placed wire grew by
# about half, and every such draw at 8.70 ns overflowed the global route under partition 0's pins.
set grade_routability_driven 0

# Clock trees
# Bound the top's own tree at 0.15 ns. Under the release's 0.25 ns the builder left 270 and 315 ps in its
# own tree in runs G1 and G6, and the global routes spread the top's registers over 0.45 to 0.71 ns.
set cts_max_skew 0.15

# Repair on the extracted routes
# The partitions' clock pins are balanced on the extracted routes first, in steps of one buffer and then of
# the driving buffer's size, until each partition's window starts routes_balance_lead before the top's own
set eco_balance flow/grade_clock_balance_routes.tcl
set routes_balance_lead 0.03
set routes_balance_tolerance 0.02
set routes_balance_step 0.08
set routes_balance_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set routes_balance_rounds 2
