# Top, scan shift mode
set sdc_mode shift
set core_period 40.0
set line_period 40.0
source constraints/vcat_rx.sdc
