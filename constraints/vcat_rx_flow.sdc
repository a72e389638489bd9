# Top, layout with the test controls free
set sdc_mode flow
set core_period 9.71
set line_period 12.86
source constraints/vcat_rx.sdc
