# Flat timing of the top with the partitions' routed netlists, at one corner and in one mode

source flow/libraries.tcl
set mode $::env(MODE)
read_verilog $::env(PARTITION_RESULTS)/6_final.v
read_verilog $::env(RESULTS)/6_final.v
link_design -hier vcat_rx

# Read each level's extracted parasitics, the partition's once for each of its instances. The reader
# skips a file that it has read before, so each instance reads a copy of its own. Linking keeps the
# hierarchy and names each copy of the partition apart (vcat_au4_u_au4_1 and so on).
set partitions [lsort -dictionary [lmap cell [get_cells *] {
  if {![string match vcat_au4* [get_property $cell ref_name]]} continue
  get_full_name $cell
}]]
read_spef $::env(RESULTS)/6_final_$corner.spef
file mkdir $::env(RESULTS)/flat
foreach partition $partitions {
  set copy $::env(RESULTS)/flat/${partition}_$corner.spef
  file copy -force $::env(PARTITION_RESULTS)/6_final_$corner.spef $copy
  read_spef -path $partition $copy
}

# Read the top's constraints, then the partitions' crossings on all four instances
set ::clock_tree_built 1
read_sdc constraints/vcat_rx_$mode.sdc
set core_period [get_property [get_clocks clk_core] period]
set line_period [get_property [get_clocks clk_line] period]
set partition_path "u_au4_*/"
source constraints/vcat_au4_crossings.sdc
set_propagated_clock [all_clocks]

# Limits of the specification, measured over every register and macro clock pin of a domain
set insertion_limit 5.1
set skew_limit 0.7

# Worst paths between registers of each clock, across the partitions' boundaries too. The ports' budgets
# count from the mean clock arrival of the top's own registers, so the top's own timing judges them.
set report $::env(RESULTS)/6_flat_${corner}_$mode.rpt
set side [dict get {slow max fast min typ max} $corner]
file delete $report
foreach clock {clk_core clk_line} {
  set registers [all_registers -clock $clock]
  report_checks -path_delay $side -from $registers -to $registers -group_path_count 5 -digits 3 >> $report
}

# Rising arrival of a clock at a pin, midway between early and late, or nothing where that clock is absent
proc rising_arrival {clock pin} {
  with_output_to_variable text { report_arrival $pin }
  if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Clock arrivals of every register and macro, the top's and the partitions', by domain
set summary {}
set missed 0
foreach clock {clk_core clk_line} {
  set registers [all_registers -clock $clock]
  with_output_to_variable text { report_checks -path_delay max -from $registers -to $registers -format slack_only -digits 3 }
  regexp {\n\s*\S+\s+(-?[\d.]+)} $text -> setup
  with_output_to_variable text { report_checks -path_delay min -from $registers -to $registers -format slack_only -digits 3 }
  regexp {\n\s*\S+\s+(-?[\d.]+)} $text -> hold
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    set level [expr {[string match u_au4_* [get_full_name $cell]] ? [lindex [split [get_full_name $cell] /] 0] : "top"}]
    set arrival [rising_arrival $clock $pin]
    if {$arrival ne ""} {
      dict lappend arrivals $level $arrival
    }
  }
  set all {}
  foreach level [lsort [dict keys $arrivals]] {
    set values [lsort -real [dict get $arrivals $level]]
    lappend all {*}$values
    lappend summary [format "Flat: %s %s %s %s: %d clock pins at %.3f to %.3f ns" \
      $corner $mode $clock $level [llength $values] [lindex $values 0] [lindex $values end]]
  }
  set all [lsort -real $all]
  set insertion [lindex $all end]
  set skew [expr {$insertion - [lindex $all 0]}]
  set verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "within" : "over"}]
  if {$verdict eq "over"} {
    incr missed
  }
  lappend summary [format "Flat: %s %s %s: register to register setup %s ns, hold %s ns, insertion delay %.3f ns, skew %.3f ns, %s the limits of %.1f and %.1f ns" \
    $corner $mode $clock $setup $hold $insertion $skew $verdict $insertion_limit $skew_limit]
}

foreach line $summary {
  puts $line
}
set channel [open $::env(RESULTS)/6_flat_${corner}_$mode.summary w]
puts $channel [join $summary "\n"]
close $channel
if {$missed} {
  puts "Error: the clock trees miss the insertion delay or skew limit in $missed domains"
  exit 1
}
