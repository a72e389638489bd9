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
set flat_out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : $::env(RESULTS)}]
file mkdir $flat_out/flat
foreach partition $partitions {
  set copy $flat_out/flat/${partition}_$corner.spef
  file copy -force $::env(PARTITION_RESULTS)/6_final_$corner.spef $copy
  read_spef -path $partition $copy
}

# Read the top's constraints, then the partitions' crossings on all four instances. MODE_SDC names a
# speed grade's constraints of the mode, whose periods head the summary.
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints/vcat_rx_$mode.sdc"}]
read_sdc $sdc
set core_period [get_property [get_clocks clk_core] period]
set line_period [get_property [get_clocks clk_line] period]
set summary {}
if {[info exists ::env(MODE_SDC)]} {
  lappend summary [format "Flat: %s %s: clk_core period %.3f ns, clk_line period %.3f ns, from %s" $corner $mode $core_period $line_period $sdc]
}
set partition_path "u_au4_*/"
source constraints/vcat_au4_crossings.sdc
set_propagated_clock [all_clocks]

# Limits of the specification, measured over every register and macro clock pin of a domain
set insertion_limit 5.1
set skew_limit 0.7

# Worst paths between registers of each clock, across the partitions' boundaries too. The ports' budgets
# count from the mean clock arrival of the top's own registers, so the top's own timing judges them.
set report $flat_out/6_flat_${corner}_$mode.rpt
set side [dict get {slow max fast min typ max} $corner]
file delete $report
foreach clock {clk_core clk_line} {
  set registers [all_registers -clock $clock]
  report_checks -path_delay $side -from $registers -to $registers -group_path_count 5 -digits 3 >> $report
}

# Name the ports and the asynchronous pins, which sort each path into its group
set input_names {}
foreach port [all_inputs] {
  dict set input_names [get_full_name $port] 1
}
set output_names {}
foreach port [all_outputs] {
  dict set output_names [get_full_name $port] 1
}
set async_names {}
foreach pin [all_registers -async_pins] {
  dict set async_names [get_full_name $pin] 1
}

# Group of a path by its ends: to output ports, into an asynchronous pin (recovery and removal), from
# input ports, or else register to register, which takes the macros and the clock gates' enables too
proc path_group {start end} {
  if {[dict exists $::output_names $end]} {
    return output
  }
  if {[dict exists $::async_names $end]} {
    return asynchronous
  }
  if {[dict exists $::input_names $start]} {
    return input
  }
  return register
}

# Worst slack of each group, over the worst path to every endpoint that a clock captures. The tool groups
# paths by capture clock, with the port paths in their clock's group, and a report lists the reset pins'
# recovery group first, so no figure is read off the head of a report.
set group_lines {}
set failures {}
set report_channel [open $report a]
foreach clock {clk_core clk_line} {
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set worst {}
    set ends {}
    set worst_paths {}
    set overall ""
    foreach path [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1000000 -endpoint_path_count 1] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set group [path_group $start $end]
      set slack [get_property $path slack]
      if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
        dict set ends $group "$start to $end"
        dict set worst_paths $group $path
      }
      if {$overall eq "" || $slack < $overall} {
        set overall $slack
      }
    }
    if {$overall eq ""} {
      lappend failures "no $check path of $clock"
      continue
    }

    # Compare with the worst path of every tool group, which the list above must hold
    set head ""
    foreach path [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1] {
      set slack [get_property $path slack]
      if {$head eq "" || $slack < $head} {
        set head $slack
      }
    }
    if {$head < $overall - 0.0005} {
      lappend failures [format "%s %s worst %.3f ns, but the endpoints give %.3f ns" $clock $check $head $overall]
    }

    set figures {}
    set async_name [dict get {max recovery min removal} $side]
    foreach {group name} [list register "register to register" input "from input ports" output "to output ports" asynchronous $async_name] {
      if {[dict exists $worst $group]} {
        lappend figures [format "%s %.3f ns" $name [dict get $worst $group]]
        puts [format "Flat: %s %s %s %s, %s: %.3f ns, %s" $corner $mode $clock $check $name [dict get $worst $group] [dict get $ends $group]]
        set path [dict get $worst_paths $group]
        puts $report_channel "$clock $check, $name"
        flush $report_channel
        report_checks -path_delay $side -from [get_property $path startpoint] -to [get_property $path endpoint] \
          -fields {slew capacitance fanout} -digits 3 >> $report
      } else {
        lappend figures "$name none"
      }
    }
    lappend figures [format "worst %.3f ns" $overall]
    dict lappend group_lines $clock [format "Flat: %s %s %s %s: %s" $corner $mode $clock $check [join $figures ", "]]
  }
}

close $report_channel

# Take the worst of every path, ports and both clocks included
foreach side {max min} {
  with_output_to_variable text { report_worst_slack -$side -digits 3 }
  if {![regexp {(-?[\d.]+)} $text -> every($side)]} {
    lappend failures "no worst [dict get {max setup min hold} $side] slack"
    set every($side) ""
  }
}
set overall_line "Flat: $corner $mode: worst setup $every(max) ns, hold $every(min) ns over every path"

# Rising arrival of a clock at a pin, midway between early and late, or nothing where that clock is absent
proc rising_arrival {clock pin} {
  with_output_to_variable text { report_arrival $pin }
  if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Clock arrivals of every register and macro, the top's and the partitions', by domain
set missed 0
foreach clock {clk_core clk_line} {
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
  if {[dict exists $group_lines $clock]} {
    lappend summary {*}[dict get $group_lines $clock]
  }
  if {![llength $all]} {
    lappend failures "no clock arrival on $clock"
    continue
  }
  set all [lsort -real $all]
  set insertion [lindex $all end]
  set skew [expr {$insertion - [lindex $all 0]}]
  set verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "within" : "over"}]
  if {$verdict eq "over"} {
    incr missed
  }
  lappend summary [format "Flat: %s %s %s: insertion delay %.3f ns, skew %.3f ns, %s the limits of %.1f and %.1f ns" \
    $corner $mode $clock $insertion $skew $verdict $insertion_limit $skew_limit]
}

# Allocation of each clock's skew in the functional mode, where CLOCK_ALLOCATION asks for it. Its figures
# are printed as they are read and follow the summary in its file.
set allocation_lines {}
set allocation_failures {}
if {[info exists ::env(CLOCK_ALLOCATION)] && $mode eq "func"} {
  source flow/clock_allocation.tcl
  foreach clock {clk_core clk_line} {
    set allocation [clock_allocation $partitions "Flat: $corner $mode" $clock]
    lappend allocation_lines {*}[dict get $allocation lines]
    lappend allocation_failures {*}[dict get $allocation failures]
  }
}

lappend summary $overall_line
foreach line $summary {
  puts $line
}
set channel [open $flat_out/6_flat_${corner}_$mode.summary w]
puts $channel [join [concat $summary $allocation_lines] "\n"]
close $channel
if {[llength $failures]} {
  puts "Error: the flat report is incomplete: [join $failures {, }]"
  exit 1
}
if {$missed} {
  puts "Error: the clock trees miss the insertion delay or skew limit in $missed domains"
  exit 1
}
if {[llength $allocation_failures]} {
  puts "Error: the clocks miss their allocation: [join $allocation_failures {, }]"
  exit 1
}
