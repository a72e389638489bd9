# ECO 2: detailed route of the edited top

source flow/libraries.tcl
source $::env(SETTINGS)
read_db $::env(RESULTS)/6_1_edit.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
set_routing_layers -signal $signal_layers
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# Route what the edit left without wires
source flow/eco2_rx_detail.tcl
set rerouted_extra [route_detail $::env(RESULTS)/6_2_route_drc.rpt 1]

# Count what is left against the rules
set markers [$block findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
set opens 0
if {[info exists wiring_check]} {
  source $wiring_check
}
set antennas [check_antennas -report_file $::env(RESULTS)/6_2_antennas.rpt]
puts "Route: $violations violations, $opens wiring faults, $antennas antenna violations, [llength $rerouted_extra] nets cleared after DRT-1231"

source flow/checks.tcl
write_def $::env(RESULTS)/6_2_route.def
if {$violations || $opens} {
  puts "Error: the detailed route leaves faults (see 6_2_route_drc.rpt)"
  exit 1
}
write_db $::env(RESULTS)/6_2_route.odb
