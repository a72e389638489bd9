# Partition, functional mode, at the core period of a speed grade
set sdc_mode func
# The core period is a setting, the 115 MHz grade's 8.70 ns unless CORE_PERIOD gives another
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 8.70}]
set line_period 12.86
source constraints/vcat_au4.sdc
