# Top, layout with the test controls free, at the core period of a speed grade
set sdc_mode flow
# The core period is a setting, the 115 MHz grade's 8.70 ns unless CORE_PERIOD gives another
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 8.70}]
set line_period 12.86
source constraints/vcat_rx.sdc

# Reset bypass paths that no mode has
# In the functional mode each partition's reset pins take the register beside the partition, and in the
# shift mode the bypasses take the reset ports. With the test controls free, the layout would time each
# synchronizer's output through both bypasses straight into the partitions' reset pins, a path that needs
# scan_mode low and high at once, and its repair strung buffers along the reset nets. flow/grade_reset_paths.tcl
# shows under each mode's constraints that no such path exists.
set_false_path -from [get_cells {u_rst_core_sync.u_stage2 u_rst_line_sync.u_stage2}] -to [get_pins {u_au4_*/rst_core_n u_au4_*/rst_line_n}]
