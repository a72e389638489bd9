# Partition clock pins of a speed grade, balanced on the extracted routes

# The tree stage balances each partition pin against the top's registers on estimates, one buffer at a
# time, and the routes then leave the four partitions' windows up to 0.1 ns (core) and 0.2 ns (line) apart.
# Each pin that comes earlier than the latest partition pin of its clock by more than the tolerance is
# delayed by buffers, and the last buffer's size then takes the step down to a few picoseconds. The latest
# pin sets the aim, since a buffer only adds delay.
proc pin_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow $pin }
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

set partitions [lsort [lmap cell [get_cells *] { if {[get_property $cell ref_name] ne $partition_master} continue; get_full_name $cell }]]
set route_balance_cells {}
for {set round 1} {$round <= $routes_balance_rounds} {incr round} {
  set changed 0
  global_route -start_incremental
  foreach clock $clock_ports {
    set arrivals {}
    foreach inst $partitions {
      dict set arrivals $inst [pin_arrival $inst/$clock]
    }
    set aim [tcl::mathfunc::max {*}[dict values $arrivals]]
    foreach inst $partitions {
      set pin $inst/$clock
      set before [dict get $arrivals $inst]
      if {$before >= $aim - $routes_balance_tolerance} {
        puts [format "Clock: %s at %.3f ns on the extracted routes, within %.3f ns of the aim %.3f ns" $pin $before $routes_balance_tolerance $aim]
        continue
      }

      # Add buffers while a whole one still fits under the aim
      set arrival $before
      set cell ""
      set count 0
      while {$arrival < $aim - $routes_balance_tolerance && $count < $balance_limit} {
        set name [string map {/ _} $pin]_routes_delay
        set cell [insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $pin] -buffer_name $name -net_name $name]
        lappend route_balance_cells $cell
        set arrival [pin_arrival $pin]
        incr count
      }

      # Size the last buffer for the arrival nearest the aim
      set best_master [get_property [get_cells $cell] ref_name]
      set best_error [expr {abs($arrival - $aim)}]
      foreach master $routes_balance_cells {
        replace_cell [get_cells $cell] $master
        set error [expr {abs([pin_arrival $pin] - $aim)}]
        if {$error < $best_error} {
          set best_master $master
          set best_error $error
        }
      }
      replace_cell [get_cells $cell] $best_master
      set arrival [pin_arrival $pin]
      incr changed
      puts [format "Clock: %s from %.3f to %.3f ns by %d buffers, the last a %s, against the aim %.3f ns on the extracted routes" \
        $pin $before $arrival $count $best_master $aim]
    }
  }

  # Route the new clock nets and extract again, since the new nets have no parasitics until then
  if {[llength $route_balance_cells]} {
    set_dont_touch $route_balance_cells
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
    foreach inst $partitions {
      puts [format "Clock: round %d, %s at %.3f ns on the extracted routes" $round $inst/$clock [pin_arrival $inst/$clock]]
    }
  }
}
