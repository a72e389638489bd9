# Flat timing of a speed-grade trial at global route, worst paths by class

source flow/libraries.tcl
set results $::env(RESULTS)
set partition_results $::env(PARTITION_RESULTS)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_1_grt"}]
set out $::env(REPORT_DIR)
file mkdir $out
read_verilog $partition_results/$stage.v
read_verilog $results/$stage.v
link_design -hier vcat_rx

# Read each level's parasitics of that stage, the partition's once for each of its instances. The reader
# skips a file that it has read before, so each instance reads a copy of its own.
set partitions [lsort -dictionary [lmap cell [get_cells *] {
  if {![string match vcat_au4* [get_property $cell ref_name]]} continue
  get_full_name $cell
}]]
if {[llength $partitions] != 4} {
  puts "Error: [llength $partitions] partitions in the top, four expected"
  exit 1
}
read_spef $results/${stage}_$corner.spef
foreach partition $partitions {
  set copy $out/${partition}_${stage}_$corner.spef
  file copy -force $partition_results/${stage}_$corner.spef $copy
  read_spef -path $partition $copy
}

# Read the top's functional constraints at the trial's period, then the partitions' crossings on all four
set ::clock_tree_built 1
read_sdc constraints/grade_rx_func.sdc
set core_period [get_property [get_clocks clk_core] period]
set line_period [get_property [get_clocks clk_line] period]
set partition_path "u_au4_*/"
source constraints/vcat_au4_crossings.sdc
set_propagated_clock [all_clocks]
puts [format "Grade: %s corner, core clock %.2f ns, line clock %.2f ns, netlists and parasitics of %s" $corner $core_period $line_period $stage]

set report $out/flat_${stage}_${corner}.rpt
set failures_report $out/flat_${stage}_${corner}_failing.rpt
file delete $report $failures_report

# Worst setup path between two sets of pins or cells
proc worst_path {from to} {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Worst setup path from a register to a register that the clock captures, ports left out
proc worst_register_path {clock} {
  set paths [find_timing_paths -path_delay max -from [all_registers] -to [get_clocks $clock] -group_path_count 1000 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    if {[llength [get_ports -quiet [get_full_name [get_property $path endpoint]]]]} continue
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Summary line of a class or stage
proc path_line {name path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "Grade:   %-34s %+8.3f  %s -> %s" $name [get_property $path slack] $start $end]
}

# Full report of a path, appended to the report file
proc append_path {title path} {
  set channel [open $::report a]
  puts $channel "\n==== $title"
  close $channel
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  with_output_to_variable text {
    report_checks -path_delay max -from $start -to $end -fields {slew capacitance fanout} -digits 3
  }
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

# Late rising clock arrival at a pin
proc late_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return ""
  }
  return $late
}

# Read loop, stage by stage across the partitions' boundaries, from the registers of one edge to those of
# the next, their clock gates with them
set issue {u_read_path.u_read_scheduler.issue_*}
set request {u_read_path.g_request*.request* u_read_path.rd_req_valid*}
set request_gates {u_read_path.g_request*.u_request_gate*}
set input [lmap name {request_q* op_q* member_q* addr_q* count_q*} { string cat u_au4_*/u_bank_read. $name }]
set buffers {u_au4_*/u_dbuf_*.u_macro}
set capture {u_au4_*/u_bank_read.u_capture_*.data_q* u_au4_*/u_bank_read.capture_*}
set capture_gates {u_au4_*/u_bank_read.u_capture_*.u_gate*}
set partition_return {u_au4_*/u_bank_read.return_*}
set partition_return_gates {u_au4_*/u_bank_read.u_return_gate*}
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
puts "Grade: read loop, worst setup slack of each stage (ns)"
set missing 0
foreach {stage name from_patterns to_patterns} $stages {
  set from [get_cells -quiet $from_patterns]
  set to [get_cells -quiet $to_patterns]
  set path [expr {[llength $from] && [llength $to] ? [worst_path $from $to] : ""}]
  if {$path eq ""} {
    puts "Error: read loop stage $stage has no timed path"
    incr missing
    continue
  }
  puts [path_line "$stage $name" $path]
  append_path "read loop stage $stage, $name" $path

  # Give the delay buffer's clock-to-output on the worst read, with the late derate and without it
  if {$stage == 4} {
    set start_pin [get_property $path startpoint]
    set macro [get_cells -of_objects $start_pin]
    set clock_pin [get_pins [get_full_name $macro]/B_CLK]
    foreach point [get_property $path points] {
      if {[get_property [get_property $point pin] direction] eq "output" && [get_cells -of_objects [get_property $point pin]] eq $macro} {
        set data_arrival [get_property $point arrival]
      }
    }
    set late [late_arrival $clock_pin]
    if {![info exists data_arrival] || $late eq ""} {
      puts "Error: no clock or data arrival at [get_full_name $macro]"
      incr missing
      continue
    }
    set access [expr {$data_arrival - $late}]
    set_timing_derate -late -cell_delay 1.0 $macro
    set plain [worst_path $start_pin [get_property $path endpoint]]
    set plain_access [expr {$access - ([get_property $plain slack] - [get_property $path slack])}]
    set_timing_derate -late -cell_delay 1.05 $macro
    puts [format "Grade:     %s: B_CLK at %.3f ns, clock-to-output %.3f ns with the late derate, %.3f ns without it" \
      [get_full_name $macro] $late $access $plain_access]

    # Give the late clock arrivals of each delay buffer of that partition and of its capture registers
    set partition [lindex [split [get_full_name $macro] /] 0]
    for {set bank 0} {$bank < 4} {incr bank} {
      set clock_late [late_arrival [get_pins $partition/u_dbuf_$bank.u_macro/B_CLK]]
      set captures {}
      foreach cell [get_cells $partition/u_bank_read.u_capture_$bank.data_q*] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
          if {[get_property $pin lib_pin_name] eq "CLK"} {
            lappend captures [late_arrival $pin]
          }
        }
      }
      set captures [lsort -real $captures]
      puts [format "Grade:     %s bank %d: B_CLK at %.3f ns, %d capture registers at %.3f to %.3f ns, late arrivals" \
        $partition $bank $clock_late [llength $captures] [lindex $captures 0] [lindex $captures end]]
    }
  }
}

# Classes of paths, by where they end (and for the host inputs, where they start)
proc path_class {start end} {
  set rules {
    "read stage, macro to capture"    {^u_au4_\d/u_dbuf_\d\.u_macro} {^u_au4_\d/u_bank_read\.(u_capture_|capture_)}
    "host input port"                 {^host_}                       {}
    "output port"                     {}                             {^(out_|host_ready)}
    "scan output in the function"     {}                             {^scan_out}
    "out_ready input"                 {^out_ready}                   {}
    "scheduler-to-bank request"       {}                             {^(u_read_path\.(g_request|rd_req_valid)|u_au4_\d/u_bank_read\.(request_q|op_q|member_q|addr_q|count_q)|u_au4_\d/u_dbuf_\d\.u_macro/B_)}
    "return crossbar"                 {}                             {^(u_au4_\d/u_bank_read\.(return_|u_return_gate)|u_read_path\.u_return_crossbar\.)}
    "read scheduler"                  {}                             {^u_read_path\.u_read_scheduler\.}
    "member table"                    {}                             {^u_read_path\.u_member_table\.}
    "partition writer"                {}                             {^u_au4_\d/(u_write_packer|u_buffer_write)|^u_au4_\d/u_dbuf_\d\.u_macro/A_}
    "partition counters"              {}                             {^u_au4_\d/(u_member_counters|u_member_status)\.}
    "partition, other"                {}                             {^u_au4_\d/}
    "top, other"                      {}                             {}
  }
  foreach {name start_pattern end_pattern} $rules {
    if {($start_pattern eq "" || [regexp $start_pattern $start]) && ($end_pattern eq "" || [regexp $end_pattern $end])} {
      return $name
    }
  }
}

# Count every endpoint that misses setup by class and clock, with the classes' TNS and worst slack
set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
set classes {}
foreach path $failing {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set clock [get_full_name [get_property $path endpoint_clock]]
  set key [list [path_class $start $end] $clock]
  set slack [get_property $path slack]
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 0.0 $slack]
  }
  lassign [dict get $classes $key] count total worst
  dict set classes $key [list [expr {$count + 1}] [expr {$total + $slack}] [expr {min($worst, $slack)}]]
  set channel [open $failures_report a]
  puts $channel [format "%+8.3f %-8s %-32s %s -> %s" $slack $clock [lindex $key 0] $start $end]
  close $channel
}
puts "Grade: endpoints that miss setup, by class (count, TNS ns, worst ns)"
foreach key [lsort -index 0 [dict keys $classes]] {
  lassign [dict get $classes $key] count total worst
  puts [format "Grade:   %-34s %-8s %6d %10.3f %+8.3f" {*}$key $count $total $worst]
}
puts [format "Grade:   %d endpoints miss setup in all" [llength $failing]]

# Worst path of each class, whether it misses or not. The writer's and counters' paths end at data pins,
# since their reset pins' recovery paths start at the line and core reset registers of the top.
proc data_pins {patterns} {
  set pins {}
  foreach cell [get_cells -quiet $patterns] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {D A_DIN A_ADDR A_MEN A_WEN}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
set class_paths [list \
  "host input port" [get_ports {host_data* host_valid}] [all_registers] \
  "output port" [all_registers] [get_ports {out_data* out_be* out_valid out_sop out_eop host_ready}] \
  "out_ready input" [get_ports out_ready] [all_registers] \
  "read scheduler" [all_registers] [get_cells -quiet u_read_path.u_read_scheduler.*] \
  "member table" [all_registers] [get_cells -quiet u_read_path.u_member_table.*] \
  "scan output in the function" [all_registers] [get_ports scan_out*] \
  "partition writer" [all_registers] [data_pins {u_au4_*/u_write_packer.* u_au4_*/u_buffer_write.* u_au4_*/u_dbuf_*.u_macro}] \
  "partition counters" [all_registers] [data_pins {u_au4_*/u_member_counters.* u_au4_*/u_member_status.*}] \
  "line clock, registers" [all_registers] clk_line \
  "core clock, registers" [all_registers] clk_core]
puts "Grade: worst setup path of each class (ns)"
foreach {name from to} $class_paths {
  if {![llength $from] || ![llength $to]} {
    puts "Error: class $name names no pin or cell"
    incr missing
    continue
  }
  if {$to in {clk_core clk_line}} {
    set path [worst_register_path $to]
  } else {
    set path [worst_path $from $to]
  }
  if {$path eq ""} {
    puts "Error: class $name has no timed path"
    incr missing
    continue
  }
  puts [path_line $name $path]
  append_path $name $path
}
with_output_to_variable text { report_worst_slack -min -digits 3 }
regexp {(-?[\d.]+)} $text -> hold
puts [format "Grade: worst hold slack %.3f ns at the %s corner, ports included" $hold $corner]

# Clock arrivals of the rising edge at every register and macro clock pin, by clock and level, midway
# between their early and late values
proc rising_arrival {clock pin} {
  with_output_to_variable text { report_arrival $pin }
  if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}
foreach clock {clk_core clk_line} {
  set arrivals {}
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    set level [expr {[string match u_au4_* [get_full_name $cell]] ? [lindex [split [get_full_name $cell] /] 0] : "top"}]
    set arrival [rising_arrival $clock $pin]
    if {$arrival ne ""} {
      dict lappend arrivals $level $arrival
      lappend pins [list [get_full_name $pin] $arrival]
    }
  }
  foreach level [lsort [dict keys $arrivals]] {
    set values [lsort -real [dict get $arrivals $level]]
    puts [format "Grade: %s %s: %d clock pins at %.3f to %.3f ns" $clock $level [llength $values] [lindex $values 0] [lindex $values end]]
  }
  set pins [lsort -real -index 1 $pins]
  lassign [lindex $pins 0] first_pin first
  lassign [lindex $pins end] last_pin last
  puts [format "Grade: %s insertion delay %.3f ns at %s, skew %.3f ns to %s, over %d clock pins, flat" \
    $clock $last $last_pin [expr {$last - $first}] $first_pin [llength $pins]]
}

if {$missing} {
  puts "Error: $missing classes or stages could not be timed"
  exit 1
}
puts "Grade: paths in $report, failing endpoints in $failures_report"
