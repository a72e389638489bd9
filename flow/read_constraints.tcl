# Constraints, with every query held to match something

# Wrap the object queries while the SDC is read, and note each pattern that finds nothing on its own.
# Queries by -of_objects are left alone, since the timer's own helpers ask those and may find none.
set unmatched_queries {}
set object_queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $object_queries {
  rename $query ::sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    if {"-of_objects" ni $args} {
      set flags {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word eq "-filter"} {
          lappend flags $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend flags $word
        } else {
          lappend patterns {*}$word
        }
      }
      foreach pattern $patterns {
        if {![llength [::sdc_QUERY -quiet {*}$flags $pattern]]} {
          lappend ::unmatched_queries "QUERY $pattern"
        }
      }
    }
    return [::sdc_QUERY {*}$args]
  }]
}

read_sdc $sdc_file

foreach query $object_queries {
  rename $query {}
  rename ::sdc_$query $query
}

# Stop on a constraint that matches nothing
if {[llength $unmatched_queries]} {
  foreach query $unmatched_queries {
    puts "Error: $sdc_file: $query matches nothing"
  }
  exit 1
}
puts "Constraints: every query of $sdc_file matches"

# Widen the hold uncertainty at the clock pins of the macros that the settings name, so that repair keeps
# more hold slack at their data pins than the constraints ask for
if {[info exists macro_hold_uncertainty]} {
  dict for {master uncertainty} $macro_hold_uncertainty {
    set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "direction == input"]
    set macro_clocks [lmap pin $macro_clocks { if {![sta::is_clock $pin]} continue; set pin }]
    set_clock_uncertainty -hold $uncertainty $macro_clocks
    puts "Constraints: hold uncertainty $uncertainty ns at [llength $macro_clocks] clock pins of $master"
  }
}
