# Partition constraints, shared by the modes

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
if {$sdc_mode in {func view}} {
  # scan_en is static low in the functional mode
  set_case_analysis 0 [get_ports scan_en]
  # scan_mode is static low in the functional mode, so the clock gates follow their enables
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$sdc_mode eq "shift"} {
  # scan_en is static high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
  # scan_mode is static high in the shift mode and holds every clock gate open
  set_case_analysis 1 [get_ports scan_mode]
}

# Port drivers and loads
# The timing views leave the drivers out, because the model would count them into every arc.
if {$sdc_mode ne "view"} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set line_outside [at_mean_arrival clk_line]
set port_budget 2.0

# Line bus and line reset, from the top's line registers
set line_inputs [get_ports {line_* rst_line_n}]
set_input_delay {*}$line_outside -max $port_budget $line_inputs
set_input_delay {*}$line_outside -min 0.0 $line_inputs

# AU-4 number, tied off at the top
set_input_delay {*}$line_outside -max $port_budget [get_ports au_index*]
set_input_delay {*}$line_outside -min 0.0 [get_ports au_index*]

# Read loop, register access and core reset, from the top's boundary registers
set core_inputs [get_ports {rst_core_n rd_req_* reg_req_valid reg_req_write reg_req_addr* reg_req_wdata*}]
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs

# Read returns, register returns and records, to the top's boundary registers
set core_outputs [get_ports {rd_rsp_* reg_req_ready reg_rsp_* rec_*}]
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Scan chains, two a domain
if {$sdc_mode eq "shift"} {
  set scan_budget 12.0
} else {
  set scan_budget $port_budget
}
set core_chains_in [get_ports {scan_in[0] scan_in[1]}]
set core_chains_out [get_ports {scan_out[0] scan_out[1]}]
set line_chains_in [get_ports {scan_in[2] scan_in[3]}]
set line_chains_out [get_ports {scan_out[2] scan_out[3]}]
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
  set_input_delay {*}$core_outside -max $port_budget $test_controls
  set_input_delay {*}$core_outside -min 0.0 $test_controls
  set_input_delay {*}$line_outside -max $port_budget -add_delay $test_controls
  set_input_delay {*}$line_outside -min 0.0 -add_delay $test_controls
  # The controls are static and reach both domains, which each time them against their own clock only.
  set_false_path -from [get_clocks clk_core] -through $test_controls -to [get_clocks clk_line]
  # As above, for the line clock's copy of the delay.
  set_false_path -from [get_clocks clk_line] -through $test_controls -to [get_clocks clk_core]
}

# Crossings between the clocks. The flat timing of the top reads the same file with the partitions'
# instance path in front of each cell.
set partition_path ""
source constraints/vcat_au4_crossings.sdc
