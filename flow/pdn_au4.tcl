# Partition power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1, straps on Metal4 over the logic and the channels, and straps on Metal5
# over the whole partition. The Metal5 straps are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.84 -pitch 48.0 -offset 12.0
# A VDD strap every 37.8 um crosses the macros' VDD! pins, which are 47 um tall.
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

# Join the delay buffers' Metal4 supply pins to the Metal5 straps that cross them
define_pdn_grid -macro -name buffers -cells RM_IHPSG13_2P_1024x32_c2_bm_bist -grid_over_boundary
add_pdn_connect -grid buffers -layers {Metal4 Metal5}

pdngen
