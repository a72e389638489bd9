# Clock arrivals of the partitions' pins and views

# Read a clock tree path of a clock pin from the view, at the slew that the tree's leaves aim at
proc tree_path {liberty clock kind slew} {
  set at [string first "timing_type : ${kind}_clock_tree_path" $liberty [string first "pin(\"$clock\")" $liberty]]
  regexp -start $at {cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"\)} $liberty -> template values
  set at [string first "index_1(\"" $liberty [string first "lu_table_template($template)" $liberty]]
  regexp -start $at {index_1\("([^"]+)"\)} $liberty -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc pin_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow $pin }
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# The buffer that drives a partition pin, where it belongs to the pin's balance chain
proc chain_driver {pin} {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]]
  if {[string match "*_delay*" [get_full_name $driver]] && [get_property $driver ref_name] in $::routes_balance_cells} {
    return $driver
  }
  return ""
}
