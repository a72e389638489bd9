# Skew allocation of a speed grade at the clock-tree stage

# The partitions' windows come from their clock pins' arrivals and the view's earliest and latest clock
# tree paths, and the top's window from its own registers, all on the placement estimates of the built
# trees. The final routes move every window, and the balance on them sets the allocation, so this stage
# prints the figures for the record and fails only where a window is wider than the domain's 0.7 ns.
set corners {slow fast}
source flow/libraries.tcl
source $::env(SETTINGS)
read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
estimate_parasitics -placement
source flow/grade_clock_balance_routes_procs.tcl

set view [open $::env(PARTITION_VIEWS)/vcat_au4_slow.lib]
set liberty [read $view]
close $view
set partitions [lsort [lmap cell [get_cells *] { if {[get_property $cell ref_name] ne $partition_master} continue; get_full_name $cell }]]
set wide 0
foreach clock $clock_ports {
  set top_arrivals [lsort -real [dict values [dict get [::clock_arrival::sinks $clock] slow]]]
  set earliest [tree_path $liberty $clock min $balance_slew]
  set latest [tree_path $liberty $clock max $balance_slew]
  set starts {}
  set ends {}
  foreach inst $partitions {
    set arrival [pin_arrival $inst/$clock]
    lappend starts [expr {$arrival + $earliest}]
    lappend ends [expr {$arrival + $latest}]
    puts [format "Allocation: %s %s window %.3f to %.3f ns" $clock $inst [lindex $starts end] [lindex $ends end]]
  }
  set first [tcl::mathfunc::min {*}$starts [lindex $top_arrivals 0]]
  set last [tcl::mathfunc::max {*}$ends [lindex $top_arrivals end]]
  puts [format "Allocation: %s top window %.3f to %.3f ns, partition starts %.3f ns apart and ends %.3f ns apart, domain %.3f ns on the estimates" \
    $clock [lindex $top_arrivals 0] [lindex $top_arrivals end] \
    [expr {[tcl::mathfunc::max {*}$starts] - [tcl::mathfunc::min {*}$starts]}] [expr {[tcl::mathfunc::max {*}$ends] - [tcl::mathfunc::min {*}$ends]}] \
    [expr {$last - $first}]]
  if {$last - $first > 0.7} {
    puts [format "Error: the %s domain spans %.3f ns on the estimates, over the 0.7 ns that the final balance can share out" $clock [expr {$last - $first}]]
    incr wide
  }
}
if {$wide} {
  exit 1
}
