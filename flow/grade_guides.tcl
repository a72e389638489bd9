# Route guides of a speed-grade trial's top

source flow/libraries.tcl
source $::env(SETTINGS)
read_def $::env(DEF)

# Route the written DEF again as the stage's last full route did
set_routing_layers -signal $signal_layers
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -verbose -congestion_report_file $::env(GUIDES).rpt

# Write the guides for the count of wires across the band
write_guides $::env(GUIDES)
puts "Congestion: guides of [file tail $::env(DEF)] written to $::env(GUIDES)"
