# Flat timing across the hierarchy

source flow/libraries.tcl
set top $::env(FLAT_TOP)
set mode $::env(MODE)
set out $::env(FLAT_OUT)
file mkdir $out
set failures {}

# Link the top with the blocks' own netlists in place of their views
foreach netlist $::env(FLAT_NETLISTS) {
  if {![file exists $netlist]} {
    puts "flat_timing: FAIL $corner $mode, no netlist $netlist"
    exit 1
  }
  puts "flat_timing: reading $netlist"
  read_verilog $netlist
}

# Keep the blocks' hierarchy, so that each copy takes its block's parasitics at its own ports
set blocks {}
if {[info exists ::env(FLAT_BLOCK)] && $::env(FLAT_BLOCK) ne ""} {
  link_design -hier $top
  set channel [open [lindex $::env(FLAT_NETLISTS) 0]]
  set text [read $channel]
  close $channel
  foreach {match instance} [regexp -all -inline "\n\\s*$::env(FLAT_BLOCK)\\s+(\\S+)\\s*\\(" $text] {
    lappend blocks $instance
  }
  if {![llength $blocks]} {
    puts "flat_timing: FAIL $corner $mode, no instance of $::env(FLAT_BLOCK) in $top"
    exit 1
  }
} else {
  link_design $top
}

# Read the top's parasitics, then each block copy's under its instance
set parasitics [list "" $::env(FLAT_SPEF)]
foreach block $blocks {
  lappend parasitics $block $::env(FLAT_BLOCK_SPEF)
}
foreach {path spef} $parasitics {
  if {![file exists $spef]} {
    puts "flat_timing: FAIL $corner $mode, no parasitics $spef"
    exit 1
  }
  puts "flat_timing: reading $spef[expr {$path eq "" ? "" : " for $path"}]"
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Constraints of the mode, with every clock propagated through its tree
set ::clock_tree_built 1
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
  puts "flat_timing: reading $sdc"
} else {
  set sdc constraints/${top}_$mode.sdc
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Hold a speed grade's functional constraints to its core period
if {[info exists ::env(FLAT_CORE_PERIOD)] && $::env(FLAT_CORE_PERIOD) ne "" && $mode eq "func"} {
  set period [get_property [get_clocks clk_core] period]
  puts [format "flat_timing: %s %s clk_core period %.3f ns in %s" $corner $mode $period $sdc]
  if {abs($period - $::env(FLAT_CORE_PERIOD)) > 0.0005} {
    lappend failures [format "clk_core period %.3f ns, not %.3f" $period $::env(FLAT_CORE_PERIOD)]
  }
}

# The blocks' own crossings, from the file that the partition's constraints share, on each copy
if {[llength $blocks]} {
  set crossings constraints/$::env(FLAT_BLOCK)_crossings.sdc
  if {![file exists $crossings]} {
    puts "flat_timing: FAIL $corner $mode, no crossing constraints $crossings"
    exit 1
  }
  set core_period [get_property [get_clocks clk_core] period]
  set line_period [get_property [get_clocks clk_line] period]
  foreach block $blocks {
    set partition_path $block/
    source $crossings
    puts "flat_timing: $block: [llength $record_holding] record and [llength $request_holding] request holding registers"
    if {![llength $record_holding] || ![llength $request_holding]} {
      lappend failures "$block: a crossing constraint names no register"
    }
  }
  puts "flat_timing: [llength $first_stages] synchronizer first stages"
}

# Worst paths, and setup and hold between registers of each clock. A port's budget counts from the
# mean clock arrival of its own level's registers, which moves when the blocks' registers join the
# mean, so paths from and to ports are reported here and judged by each level's own timing.
set report $out/${corner}_$mode.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
foreach side {max min} {
  report_checks -path_delay $side -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -path_delay $side -group_path_count 5 -format end -digits 3 >> $report
}

# Name the output ports, whose paths each level's own timing judges
set output_names {}
foreach port [all_outputs] {
  dict set output_names [get_full_name $port] 1
}
foreach side {max min} {
  set name [dict get {max setup min hold} $side]
  with_output_to_variable text { report_worst_slack -$side -digits 3 }
  if {[regexp {(-?[\d.]+)} $text -> slack]} {
    puts [format "flat_timing: %s %s worst %s slack %.3f ns, ports included" $corner $mode $name $slack]
  }
  foreach clock {clk_core clk_line} {
    # Take the worst path from a register to every endpoint that the clock captures, over every path
    # group, so that the reset pins' recovery and removal checks and the clock gates' enables count.
    # A clock gate is no register to the timing tool, and a delay buffer is a register of both clocks,
    # so the endpoints are chosen by their capture clock rather than by their cell.
    set slack ""
    foreach path [find_timing_paths -path_delay $side -from [all_registers] -to [get_clocks $clock] \
        -group_path_count 1000000 -endpoint_path_count 1] {
      if {[dict exists $output_names [get_full_name [get_property $path endpoint]]]} continue
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
        set worst $path
      }
    }
    if {$slack eq ""} {
      lappend failures "no $name path to $clock registers"
      continue
    }
    set start [get_property $worst startpoint]
    set end [get_property $worst endpoint]
    report_checks -path_delay $side -from $start -to $end -fields {slew capacitance fanout} -digits 3 >> $report
    puts [format "flat_timing: %s %s %s register to register %s slack %.3f ns, %s to %s" \
      $corner $mode $clock $name $slack [get_full_name $start] [get_full_name $end]]
    if {$slack < 0} {
      lappend failures "$clock $name slack $slack ns"
    }
  }
}

# Clock arrivals of the rising edge at a pin, by clock, midway between their early and late values
proc rising_arrivals {pin} {
  with_output_to_variable text { report_arrival $pin }
  set arrivals {}
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
    dict set arrivals $clock [expr {($early + $late) / 2}]
  }
  return $arrivals
}

# Insertion delay and skew of each clock over its registers and macro clock pins
set insertion_limit 5.1
set skew_limit 0.7
foreach clock {clk_core clk_line} {
  set sinks {}
  set registers {}
  set unclocked 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
    set arrivals [rising_arrivals $pin]
    if {![dict size $arrivals]} {
      incr unclocked
      continue
    }
    # A two-port memory's other port is on the other clock.
    if {![dict exists $arrivals $clock]} continue
    set arrival [dict get $arrivals $clock]
    dict set sinks [get_full_name $pin] $arrival
    if {![get_property $cell is_memory]} {
      lappend registers $arrival
    }
  }
  if {![dict size $sinks]} {
    lappend failures "no register on $clock"
    continue
  }
  set ordered [lsort -real -stride 2 -index 1 $sinks]
  lassign [lrange $ordered 0 1] first_pin first
  lassign [lrange $ordered end-1 end] last_pin last
  set skew [expr {$last - $first}]
  set registers [lsort -real $registers]
  puts [format "flat_timing: %s %s %s: insertion delay %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns over %d clock pins (registers alone %.3f to %.3f ns)" \
    $corner $mode $clock $last $last_pin $first $first_pin $skew [dict size $sinks] [lindex $registers 0] [lindex $registers end]]
  if {$unclocked} {
    lappend failures "$unclocked clock pins on $clock without a rising arrival"
  }
  set channel [open $out/${corner}_${mode}_$clock.latency w]
  foreach {pin arrival} $ordered {
    puts $channel [format "%.3f %s" $arrival $pin]
  }
  close $channel
  if {$last > $insertion_limit} {
    lappend failures [format "%s insertion delay %.3f ns over %.1f" $clock $last $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.3f ns over %.1f" $clock $skew $skew_limit]
  }
}

# Worst path of one read-loop stage on one side, as slack, start pin, end pin and the start pin's arrival
proc stage_path {side from to} {
  set ends [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set first [lindex [get_property $end points] 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [get_property $first arrival]
}

# Late rising clock arrival at a pin
proc late_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return ""
  }
  return $late
}

# Read loop of the specification, stage by stage across the partitions' boundaries. Each stage runs from
# the registers of one edge to those of the next, and their clock gates count with them.
if {[llength $blocks] && $mode eq "func"} {
  set inside [lindex $blocks 0]
  regsub {\d+$} $inside * inside
  set issue {u_read_path.u_read_scheduler.issue_*}
  set request {u_read_path.g_request*.request* u_read_path.rd_req_valid*}
  set request_gates {u_read_path.g_request*.u_request_gate*}
  set input [lmap name {request_q* op_q* member_q* addr_q* count_q*} { string cat $inside/u_bank_read. $name }]
  set buffers [list $inside/u_dbuf_*.u_macro]
  set capture [list $inside/u_bank_read.u_capture_*.data_q* $inside/u_bank_read.capture_*]
  set capture_gates [list $inside/u_bank_read.u_capture_*.u_gate*]
  set partition_return [list $inside/u_bank_read.return_*]
  set partition_return_gates [list $inside/u_bank_read.u_return_gate*]
  set top_return {u_read_path.u_return_crossbar.g_return*.data* u_read_path.u_return_crossbar.return_valid*}
  set top_return_gates {u_read_path.u_return_crossbar.g_return*.u_return_gate*}
  set output {u_read_path.u_return_crossbar.word_* u_read_path.u_return_crossbar.u_output_gate*}
  set stages [list \
    1 "issue to request" $issue [concat $request $request_gates] \
    2 "request to partition input" $request $input \
    3 "partition input to delay buffer" $input $buffers \
    4 "delay buffer to capture" $buffers [concat $capture $capture_gates] \
    5 "capture to partition return" $capture [concat $partition_return $partition_return_gates] \
    6 "partition return to top return" $partition_return [concat $top_return $top_return_gates] \
    7 "top return to crossbar output" $top_return $output]
  puts "flat_timing: $corner $mode read loop, worst slack of each stage between its registers (ns)"
  puts [format "flat_timing:   %-5s %-32s %8s %8s  %s" Stage Path Setup Hold "Worst setup path"]
  foreach {stage name from_patterns to_patterns} $stages {
    set from [get_cells -quiet $from_patterns]
    set to [get_cells -quiet $to_patterns]
    if {![llength $from] || ![llength $to]} {
      lappend failures "read loop stage $stage names no cell"
      continue
    }
    set setup [stage_path max $from $to]
    set hold [stage_path min $from $to]
    if {![llength $setup] || ![llength $hold]} {
      lappend failures "read loop stage $stage has no timed path"
      continue
    }
    lassign $setup setup_slack start end data_arrival
    set note ""
    # Add the delay buffer's clock-to-output, from its clock pin to the data pin that starts the path
    if {$stage == 4} {
      set macro [get_cells -of_objects [get_pins $start]]
      set clock_arrival [late_arrival [get_pins [get_full_name $macro]/B_CLK]]
      if {$clock_arrival eq ""} {
        lappend failures "no clock arrival at [get_full_name $macro]/B_CLK"
      } else {
        set note [format ", clock-to-output %.3f ns" [expr {$data_arrival - $clock_arrival}]]
      }
    }
    puts [format "flat_timing:   %-5s %-32s %+8.3f %+8.3f  %s to %s%s" $stage $name $setup_slack [lindex $hold 0] $start $end $note]

    # Hold the read stage to its floor where the check gives one, since sign-off fails it only below 0
    if {$stage == 4 && [info exists ::env(FLAT_READ_STAGE_FLOOR)] && $setup_slack < $::env(FLAT_READ_STAGE_FLOOR)} {
      lappend failures [format "read stage setup slack %.3f ns, under the floor of %.3f ns" $setup_slack $::env(FLAT_READ_STAGE_FLOOR)]
    }
  }
}

# Allocation of each clock's skew between the capture offsets, the partitions' windows and the top's own
if {[info exists ::env(FLAT_ALLOCATION)] && $::env(FLAT_ALLOCATION) ne "" && $mode eq "func"} {
  source flow/clock_allocation.tcl
  foreach clock {clk_core clk_line} {
    set allocation [clock_allocation [expr {[llength $blocks] ? $blocks : [list ""]}] "flat_timing: $corner $mode" $clock]
    lappend failures {*}[dict get $allocation failures]
  }
}

if {[llength $failures]} {
  puts "flat_timing: FAIL $top $corner $mode: [join $failures {, }]"
  exit 1
}
puts "flat_timing: PASS $top $corner $mode"
