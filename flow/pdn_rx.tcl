# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1 and TopMetal1 straps over the whole die, which are the top's supply pins.
# TopMetal2 belongs to chip power and is left free.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Join the partitions' Metal5 supply pins to the TopMetal1 straps through TopVia1
define_pdn_grid -macro -name partitions -cells vcat_au4 -grid_over_boundary
add_pdn_connect -grid partitions -layers {Metal5 TopMetal1}

# Cross the FIFO macros' Metal4 supply pins with Metal5 straps and join those to TopMetal1
define_pdn_grid -macro -name fifos -cells RM_IHPSG13_2P_512x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid fifos -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_connect -grid fifos -layers {Metal4 Metal5}
add_pdn_connect -grid fifos -layers {Metal5 TopMetal1}

pdngen
