# Detailed route on the global routes' guides

source flow/libraries.tcl
source $::env(SETTINGS)
read_db $::env(RESULTS)/5_1_grt.odb
set ::clock_tree_built 1
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
set_routing_layers -signal $signal_layers

# Route, then count what is left against the rules
detailed_route -output_drc $::env(RESULTS)/5_2_route_drc.rpt -verbose 1
set markers [[ord::get_db_block] findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
set opens [check_wiring]
set antennas [check_antennas -report_file $::env(RESULTS)/5_2_antennas.rpt]
puts "Route: $violations violations, $opens wiring faults, $antennas antenna violations"

source flow/checks.tcl
write_def $::env(RESULTS)/5_2_route.def

# Fill and the views start only from a clean route
if {$violations || $opens || $antennas} {
  puts "Error: the detailed route leaves faults (see 5_2_route_drc.rpt and 5_2_antennas.rpt)"
  exit 1
}
write_db $::env(RESULTS)/5_2_route.odb
