# Top, functional mode
set sdc_mode func
set core_period 9.71
set line_period 12.86
source constraints/vcat_rx.sdc
