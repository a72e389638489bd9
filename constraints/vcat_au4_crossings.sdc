# Partition crossings

# Crossings from the line domain to the core domain
set first_stages [get_pins -hierarchical *u_stage1/D]
# Synchronizer first stages sample asynchronously, so only the wire to them is bounded, to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_line] -to $first_stages
# Hold between asynchronous clocks means nothing, and the bound above stays.
set_false_path -hold -from [get_clocks clk_line] -to $first_stages
set record_holding [get_cells ${partition_path}u_record_tx.holding_q*]
# The record holding register is stable from before its toggle, which takes two core edges to arrive,
# so its path to the record register is bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from $record_holding -to [get_clocks clk_core]
# Hold between asynchronous clocks means nothing, and the bound above stays.
set_false_path -hold -from $record_holding -to [get_clocks clk_core]

# Crossings from the core domain to the line domain
# Synchronizer first stages sample asynchronously, so only the wire to them is bounded, to one line period.
set_max_delay -ignore_clock_latency $line_period -from [get_clocks clk_core] -to $first_stages
# Hold between asynchronous clocks means nothing, and the bound above stays.
set_false_path -hold -from [get_clocks clk_core] -to $first_stages
set request_holding [get_cells [list ${partition_path}u_config_tx.send_vc3_q* ${partition_path}g_member*.u_arm_control.req_arm_q*]]
# The CONFIG value and the arm requests are held from before their request toggles, which take two
# line edges to arrive, so their paths into the line domain are bounded to one line period.
set_max_delay -ignore_clock_latency $line_period -from $request_holding -to [get_clocks clk_line]
# Hold between asynchronous clocks means nothing, and the bound above stays.
set_false_path -hold -from $request_holding -to [get_clocks clk_line]
