# Partition crossings

# Synchronizer first stages, the Gray count bits apart from the single-bit toggles and reset status
set first_stages [get_pins -hierarchical *u_stage1/D]
set write_count_stages [get_pins -hierarchical *u_write_count_rx.u_sync.*u_stage1/D]
set read_count_stages [get_pins -hierarchical *u_read_count_rx.u_sync.*u_stage1/D]
set count_stages [concat $write_count_stages $read_count_stages]
set toggle_stages [lmap pin $first_stages { if {$pin in $count_stages} continue; set pin }]
set gray_bound [expr {min($core_period, $line_period)}]

# Gray counts from the line domain to the core domain
# The published write count steps at most once a line cycle. Its bits are bounded to the smaller of
# the two periods, the core period, which keeps them inside one step with room for the clock skew
# between the domains, so that a first stage never sees two steps at once.
set_max_delay -ignore_clock_latency $gray_bound -from [get_clocks clk_line] -to $write_count_stages
# Hold between asynchronous clocks means nothing, and the bound above stays.
set_false_path -hold -from [get_clocks clk_line] -to $write_count_stages

# Toggles and reset status from the line domain to the core domain
# Synchronizer first stages sample asynchronously, so only the wire to them is bounded, to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_line] -to $toggle_stages
# Hold between asynchronous clocks means nothing, and the bound above stays.
set_false_path -hold -from [get_clocks clk_line] -to $toggle_stages

# Record holding register
set record_holding [get_cells ${partition_path}u_record_tx.holding_q*]
# The record holding register is stable from before its toggle, which takes two core edges to arrive,
# so its path to the record register is bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from $record_holding -to [get_clocks clk_core]
# Hold between asynchronous clocks means nothing, and the bound above stays.
set_false_path -hold -from $record_holding -to [get_clocks clk_core]

# Gray counts from the core domain to the line domain
# The read count can step on every core edge, so its bits are bounded to one core period, the
# launching one, which keeps at most one step in flight. The jump to the start count at an arm
# then settles within one line period of the arm request, as the line side expects.
set_max_delay -ignore_clock_latency $gray_bound -from [get_clocks clk_core] -to $read_count_stages
# Hold between asynchronous clocks means nothing, and the bound above stays.
set_false_path -hold -from [get_clocks clk_core] -to $read_count_stages

# Toggles and reset status from the core domain to the line domain
# Synchronizer first stages sample asynchronously, so only the wire to them is bounded, to one line period.
set_max_delay -ignore_clock_latency $line_period -from [get_clocks clk_core] -to $toggle_stages
# Hold between asynchronous clocks means nothing, and the bound above stays.
set_false_path -hold -from [get_clocks clk_core] -to $toggle_stages

# CONFIG value and arm requests
set request_holding [get_cells [list ${partition_path}u_config_tx.send_vc3_q* ${partition_path}g_member*.u_arm_control.req_arm_q*]]
# The CONFIG value and the arm requests are held from before their request toggles, which take two
# line edges to arrive, so their paths into the line domain are bounded to one line period.
set_max_delay -ignore_clock_latency $line_period -from $request_holding -to [get_clocks clk_line]
# Hold between asynchronous clocks means nothing, and the bound above stays.
set_false_path -hold -from $request_holding -to [get_clocks clk_line]
