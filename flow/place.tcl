# Global and detailed placement

source flow/libraries.tcl
source $::env(SETTINGS)
read_db $::env(RESULTS)/2_floorplan.odb
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers

# Spread the cells by timing
global_placement -timing_driven -density $place_density

# Mend slew, load and fanout, which also builds the trees of the test controls and resets
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose

source flow/checks.tcl
write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v
