# Partition, layout with the test controls free, at the core period of a speed grade
set sdc_mode flow
# The core period is a setting, the 115 MHz grade's 8.70 ns unless CORE_PERIOD gives another
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 8.70}]
set line_period 12.86
source constraints/vcat_au4.sdc

# Scan ports outside shift
# The top keeps the interfaces' 4.9 ns at its scan pins, and its wire and buffers from partition 3's pins
# to scan_out[13] took 1.0 ns more in run G1, so the partition budgets its chain ends and starts at 6.0 ns.
set_input_delay {*}$core_outside -max 6.0 $core_chains_in
set_input_delay {*}$line_outside -max 6.0 $line_chains_in
set_output_delay {*}$core_outside -max 6.0 $core_chains_out
set_output_delay {*}$line_outside -max 6.0 $line_chains_out
