# ECO 1: detailed route of the edited partition

source flow/libraries.tcl
source $::env(SETTINGS)
read_db $::env(RESULTS)/6_1_edit.odb
set ::clock_tree_built 1
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
set_routing_layers -signal $signal_layers

# Route what the edit left without wires, then count what is left against the rules
detailed_route -output_drc $::env(RESULTS)/6_2_route_drc.rpt -verbose 1
set markers [[ord::get_db_block] findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
set opens 0
if {[info exists wiring_check]} {
  source $wiring_check
}
set antennas [check_antennas -report_file $::env(RESULTS)/6_2_antennas.rpt]
puts "Route: $violations violations, $opens wiring faults, $antennas antenna violations"

source flow/checks.tcl
write_def $::env(RESULTS)/6_2_route.def
if {$violations || $opens} {
  puts "Error: the detailed route leaves faults (see 6_2_route_drc.rpt)"
  exit 1
}
write_db $::env(RESULTS)/6_2_route.odb
