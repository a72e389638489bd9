# Top constraints, shared by the modes

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_line -period $line_period [get_ports clk_line]
set_clock_uncertainty -setup 0.29 [get_clocks clk_core]
set_clock_uncertainty -setup 0.39 [get_clocks clk_line]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_line}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
if {$sdc_mode eq "func"} {
  # scan_en is static low in the functional mode
  set_case_analysis 0 [get_ports scan_en]
  # scan_mode is static low in the functional mode, so the clock gates follow their enables and the resets are synchronized
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$sdc_mode eq "shift"} {
  # scan_en is static high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
  # scan_mode is static high in the shift mode, opens every clock gate and bypasses the reset synchronizers
  set_case_analysis 1 [get_ports scan_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set line_outside [at_mean_arrival clk_line]

# Line bus from the framer
set line_inputs [get_ports line_*]
set_input_delay {*}$line_outside -max 5.8 $line_inputs
set_input_delay {*}$line_outside -min 0.0 $line_inputs

# Host command stream
set host_inputs [get_ports {host_data* host_valid}]
set_input_delay {*}$core_outside -max 3.9 $host_inputs
set_input_delay {*}$core_outside -min 0.0 $host_inputs
set_output_delay {*}$core_outside -max 4.9 [get_ports host_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports host_ready]

# Output stream, with out_ready on the interface's output budget
set_input_delay {*}$core_outside -max 4.9 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports out_ready]
set output_ports [get_ports {out_data* out_be* out_valid out_sop out_eop}]
set_output_delay {*}$core_outside -max 4.9 $output_ports
set_output_delay {*}$core_outside -min 0.0 $output_ports

# Scan chains: index 4p+c is chain c of partition p, 16 to 19 the top's own.
# Chains 0 and 1 of each partition and 16 to 18 shift on the core clock, the others on the line clock.
# Outside the shift mode the chains carry no data but keep the output interface's budget.
if {$sdc_mode eq "shift"} {
  set scan_budget 10.0
} else {
  set scan_budget 4.9
}
set core_chains {0 1 4 5 8 9 12 13 16 17 18}
set line_chains {2 3 6 7 10 11 14 15 19}
set core_chains_in [get_ports [lmap index $core_chains { string cat "scan_in\[" $index "\]" }]]
set core_chains_out [get_ports [lmap index $core_chains { string cat "scan_out\[" $index "\]" }]]
set line_chains_in [get_ports [lmap index $line_chains { string cat "scan_in\[" $index "\]" }]]
set line_chains_out [get_ports [lmap index $line_chains { string cat "scan_out\[" $index "\]" }]]
set_input_delay {*}$core_outside -max $scan_budget $core_chains_in
set_input_delay {*}$core_outside -min 0.0 $core_chains_in
set_output_delay {*}$core_outside -max $scan_budget $core_chains_out
set_output_delay {*}$core_outside -min 0.0 $core_chains_out
set_input_delay {*}$line_outside -max $scan_budget $line_chains_in
set_input_delay {*}$line_outside -min 0.0 $line_chains_in
set_output_delay {*}$line_outside -max $scan_budget $line_chains_out
set_output_delay {*}$line_outside -min 0.0 $line_chains_out

# Test controls left free for layout, so that the flow times both scan paths
if {$sdc_mode eq "flow"} {
  set test_controls [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core_outside -max 2.0 $test_controls
  set_input_delay {*}$core_outside -min 0.0 $test_controls
  set_input_delay {*}$line_outside -max 2.0 -add_delay $test_controls
  set_input_delay {*}$line_outside -min 0.0 -add_delay $test_controls
  # The controls are static and reach both domains, which each time them against their own clock only.
  set_false_path -from [get_clocks clk_core] -through $test_controls -to [get_clocks clk_line]
  # As above, for the line clock's copy of the delay.
  set_false_path -from [get_clocks clk_line] -through $test_controls -to [get_clocks clk_core]
  # scan_mode only changes between modes and is timed against the 40 ns shift period, which four core
  # periods stay within. Through the reset bypass it otherwise reaches the far partitions' reset pins
  # in one core period, a path that no mode has.
  set_multicycle_path -setup 4 -from [get_ports scan_mode]
  # As above, with the hold check left at the launching edge.
  set_multicycle_path -hold 3 -from [get_ports scan_mode]
}

# Asynchronous resets, which reach the partitions straight from the pins in the shift mode
set core_reset [get_ports rst_core_n]
set line_reset [get_ports rst_line_n]
set_input_delay 0.0 -clock clk_core $core_reset
set_input_delay 0.0 -clock clk_line $line_reset
# The core reset is asserted asynchronously and released through its synchronizer, so its wire is bounded to one core period.
set_max_delay $core_period -from $core_reset
# An asynchronous reset has no hold requirement, and the bound above stays.
set_false_path -hold -from $core_reset
# The line reset is asserted asynchronously and released through its synchronizer, so its wire is bounded to one line period.
set_max_delay $line_period -from $line_reset
# An asynchronous reset has no hold requirement, and the bound above stays.
set_false_path -hold -from $line_reset
