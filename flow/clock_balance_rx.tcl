# Partition clock pins centred on the top's registers

# The tree builder balances a partition's clock pin by the latest register of the partition's timing view.
# The partition clocks its delay buffers some 0.4 ns before its registers on purpose, so its window of
# clock arrivals ends with the top's registers but starts well before them. Each partition pin is delayed
# by buffers until the middle of that window, from the view's earliest and latest clock tree paths, meets
# the middle of the top's own window, at the slow corner.
set view [open $::env(PARTITION_VIEWS)/vcat_au4_slow.lib]
set liberty [read $view]
close $view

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

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balance_cells {}
foreach clock $clock_ports {
  set top_arrivals [lsort -real [dict values [dict get [::clock_arrival::sinks $clock] slow]]]
  set top_middle [expr {([lindex $top_arrivals 0] + [lindex $top_arrivals end]) / 2}]
  set window_middle [expr {([tree_path $liberty $clock min $balance_slew] + [tree_path $liberty $clock max $balance_slew]) / 2}]
  foreach inst [lsort [lmap cell [get_cells *] { if {[get_property $cell ref_name] ne $partition_master} continue; get_full_name $cell }]] {
    set pin $inst/$clock
    set before [pin_arrival $pin]
    set arrival $before
    set count 0
    while {$arrival + $window_middle < $top_middle - $balance_tolerance && $count < $balance_limit} {
      lappend balance_cells [insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $pin] \
        -buffer_name ${inst}_${clock}_delay -net_name ${inst}_${clock}_delay]
      estimate_parasitics -placement
      set arrival [pin_arrival $pin]
      incr count
    }
    puts [format "Clock: %s from %.3f to %.3f ns by %d buffers, its window's middle %.3f ns against the top's %.3f ns" \
      $pin $before $arrival $count [expr {$arrival + $window_middle}] $top_middle]
  }
}
if {[llength $balance_cells]} {
  set_dont_touch $balance_cells
}
