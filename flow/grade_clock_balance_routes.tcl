# Partition clock pins of a speed grade, balanced on the extracted routes

# The domain's 0.7 ns of skew is shared out as the partitions' windows, at most 0.10 ns apart, with the top's
# own window inside the domain's. The tree stage balances each partition pin against the top's registers on
# estimates and global routes, one buffer at a time, and the extracted routes then leave the partitions'
# windows starting 0.15 to 0.25 ns after the top's earliest register. Each partition pin is moved here until
# its window starts routes_balance_lead before the top's window, which keeps the top's window inside the
# domain's: buffers come out of or go into the pin's balance chain where the gap is wider than half a
# buffer's step, and the size of the buffer that drives the pin then takes the rest down to a few picoseconds.
set view [open $::env(PARTITION_VIEWS)/vcat_au4_slow.lib]
set liberty [read $view]
close $view

source flow/grade_clock_balance_routes_procs.tcl

set partitions [lsort [lmap cell [get_cells *] { if {[get_property $cell ref_name] ne $partition_master} continue; get_full_name $cell }]]
set route_balance_cells {}
for {set round 1} {$round <= $routes_balance_rounds} {incr round} {
  set changed 0
  global_route -start_incremental
  foreach clock $clock_ports {
    set top_arrivals [lsort -real [dict values [dict get [::clock_arrival::sinks $clock] slow]]]
    set aim [expr {[lindex $top_arrivals 0] - $routes_balance_lead - [tree_path $liberty $clock min $balance_slew]}]
    foreach inst $partitions {
      set pin $inst/$clock
      set before [pin_arrival $pin]
      if {abs($before - $aim) <= $routes_balance_tolerance} {
        puts [format "Clock: %s at %.3f ns on the extracted routes, within %.3f ns of the aim %.3f ns" $pin $before $routes_balance_tolerance $aim]
        continue
      }

      # Take buffers out of the chain while that brings the pin nearer the aim, or put more in while the gap
      # is wider than half a buffer's step
      set arrival $before
      set count 0
      while {[set driver [chain_driver $pin]] ne "" && $count > -$balance_limit} {
        set step [expr {$arrival - [pin_arrival [get_full_name $driver]/A]}]
        if {abs($arrival - $step - $aim) >= abs($arrival - $aim)} break
        unset_dont_touch $driver
        remove_buffers [get_full_name $driver]
        set arrival [pin_arrival $pin]
        incr count -1
      }
      while {$arrival < $aim - $routes_balance_step / 2 && $count < $balance_limit} {
        set name [string map {/ _} $pin]_routes_delay
        lappend route_balance_cells [get_full_name [insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $pin] -buffer_name $name -net_name $name]]
        set arrival [pin_arrival $pin]
        incr count
      }

      # Size the buffer that drives the pin for the arrival nearest the aim. A routed buffer keeps its
      # extracted wires, so this step reads true to a few picoseconds.
      set driver [chain_driver $pin]
      set master ""
      if {$driver ne ""} {
        set master [get_property $driver ref_name]
        set best_error [expr {abs($arrival - $aim)}]
        unset_dont_touch $driver
        foreach candidate $routes_balance_cells {
          replace_cell $driver $candidate
          set error [expr {abs([pin_arrival $pin] - $aim)}]
          if {$error < $best_error} {
            set master $candidate
            set best_error $error
          }
        }
        replace_cell $driver $master
        set_dont_touch $driver
      }
      set arrival [pin_arrival $pin]
      incr changed
      puts [format "Clock: %s from %.3f to %.3f ns by %+d buffers, its driver a %s, against the aim %.3f ns on the extracted routes" \
        $pin $before $arrival $count $master $aim]
    }
  }

  # Route the changed clock nets and extract again, since a new or joined net has no parasitics until then
  set kept [get_cells -quiet $route_balance_cells]
  if {[llength $kept]} {
    set_dont_touch $kept
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  if {!$changed} {
    break
  }
  detailed_route -output_drc $::env(RESULTS)/5_3_eco_balance_drc.rpt -verbose 0
  read_extraction 5_3_eco_balance_$round
  foreach clock $clock_ports {
    set top_arrivals [lsort -real [dict values [dict get [::clock_arrival::sinks $clock] slow]]]
    foreach inst $partitions {
      set arrival [pin_arrival $inst/$clock]
      puts [format "Clock: round %d, %s at %.3f ns, window from about %.3f ns against the top's from %.3f ns, on the extracted routes" \
        $round $inst/$clock $arrival [expr {$arrival + [tree_path $liberty $clock min $balance_slew]}] [lindex $top_arrivals 0]]
    }
  }
}
