# Partition clock pins of a speed-grade trial, centred on the top's registers at global route

set corners {slow fast}
source flow/libraries.tcl
source $::env(SETTINGS)
read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
source flow/wire_rc.tcl
set_routing_layers -signal $signal_layers

# Run the release's balance on the placement estimates again for its procedures. It adds a buffer only
# where the tree stage's repair moved a pin out of its tolerance.
source flow/clock_balance_rx.tcl

# Route the built trees and read each partition's window against the top's on the global routes. These
# read the top's deep tree later against the partitions' short branches than the placement estimates do
# (by 0.12 to 0.24 ns in run G1), so each partition pin is delayed further by the lag that the route shows.
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route
estimate_parasitics -global_routing
set partition_pins {}
foreach clock $clock_ports {
  set top_arrivals [lsort -real [dict values [dict get [::clock_arrival::sinks $clock] slow]]]
  set top_middle [expr {([lindex $top_arrivals 0] + [lindex $top_arrivals end]) / 2}]
  set window_middle [expr {([tree_path $liberty $clock min $balance_slew] + [tree_path $liberty $clock max $balance_slew]) / 2}]
  foreach inst [lsort [lmap cell [get_cells *] { if {[get_property $cell ref_name] ne $partition_master} continue; get_full_name $cell }]] {
    set lag [expr {$top_middle - [pin_arrival $inst/$clock] - $window_middle}]
    lappend partition_pins $inst/$clock $lag
    puts [format "Clock: %s window's middle %.3f ns before the top's %.3f ns on the global routes" $inst/$clock $lag $top_middle]
  }
}

# Delay each pin that the route shows early. New cells have no route, so the placement estimates count
# what each buffer adds.
estimate_parasitics -placement
set route_balance_cells {}
foreach {pin lag} $partition_pins {
  set before [pin_arrival $pin]
  set arrival $before
  set count 0
  while {$arrival < $before + $lag - $balance_tolerance && $count < $balance_limit} {
    set name [string map {/ _} $pin]_route_delay
    lappend route_balance_cells [insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $pin] -buffer_name $name -net_name $name]
    estimate_parasitics -placement
    set arrival [pin_arrival $pin]
    incr count
  }
  puts [format "Clock: %s from %.3f to %.3f ns by %d more buffers, for a lag of %.3f ns on the global routes" $pin $before $arrival $count $lag]
}
if {[llength $route_balance_cells]} {
  set_dont_touch $route_balance_cells
}
detailed_placement
check_placement -verbose

source flow/checks.tcl
write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
