# Clock skew allocation

# Limits of the allocation, in ns. The capture offset may not be negative, the partitions' windows must
# start and end within the window limit of each other, and the top's own window must lie inside the
# domain's skew counted from the earliest partition start, so that the top never sets the domain's start.
set clock_allocation_limits {offset 0.30 windows 0.10 skew 0.7 packer 0.15}

# Rising arrival of a clock at a pin, midway between early and late, or nothing where that clock is absent
proc clock_allocation_arrival {clock pin} {
  with_output_to_variable text { report_arrival $pin }
  if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Print a line of figures and keep it in the caller's list
proc clock_allocation_print {text} {
  upvar lines lines
  puts $text
  lappend lines $text
}

# Read the allocation of a clock over the partition instances named (an empty name for a partition timed
# alone) and the top's own registers and macros. Every figure is printed after the prefix, and a dict of
# them comes back: offsets, windows, top, start_spread, end_spread, skew, failures and the printed lines.
# The capture offsets and the deframer's packer belong to clk_core alone.
proc clock_allocation {partitions {prefix "Clock:"} {clock clk_core}} {
  set offset_limit [dict get $::clock_allocation_limits offset]
  set window_limit [dict get $::clock_allocation_limits windows]
  set skew_limit [dict get $::clock_allocation_limits skew]
  set failures {}
  set lines {}

  # Collect the arrival at every register and macro clock pin of the clock, clock gates left out
  set levels {}
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
    set arrival [clock_allocation_arrival $clock $pin]
    if {$arrival eq ""} continue
    set name [get_full_name $cell]
    set level top
    foreach partition $partitions {
      if {$partition eq "" || [string first $partition/ $name] == 0} {
        set level $partition
        break
      }
    }
    dict lappend levels $level $arrival
    if {![get_property $cell is_memory]} {
      dict set registers $name $arrival
    }
  }

  # Capture offset of each delay buffer: the mean arrival of its capture registers after its B_CLK
  set offsets {}
  set outside {}
  foreach partition [expr {$clock eq "clk_core" ? $partitions : {}}] {
    set path [expr {$partition eq "" ? "" : "$partition/"}]
    for {set bank 0} {$bank < 4} {incr bank} {
      set label [string trim "$partition bank $bank"]
      set captures [dict values [dict filter $registers key ${path}u_bank_read.u_capture_$bank.*]]
      set macro_clock [get_pins -quiet ${path}u_dbuf_$bank.u_macro/B_CLK]
      set macro_arrival [expr {[llength $macro_clock] ? [clock_allocation_arrival $clock $macro_clock] : ""}]
      if {[llength $captures] != 32 || $macro_arrival eq ""} {
        lappend failures "$label: [llength $captures] capture registers and [expr {$macro_arrival eq "" ? "no" : "a"}] B_CLK arrival"
        clock_allocation_print "$prefix $clock capture offset $label: [llength $captures] capture registers, B_CLK arrival [expr {$macro_arrival eq "" ? "none" : $macro_arrival}], not read"
        continue
      }
      set captures [lsort -real $captures]
      set mean [expr {[tcl::mathop::+ {*}$captures] / 32.0}]
      set offset [format %.3f [expr {$mean - $macro_arrival}]]
      set verdict [expr {$offset >= 0 && $offset <= $offset_limit ? "within" : "outside"}]
      clock_allocation_print [format "%s %s capture offset %s: B_CLK at %.3f ns, 32 capture registers at %.3f to %.3f ns, mean %.3f ns, offset %.3f ns, %s 0 to %.2f ns" \
        $prefix $clock $label $macro_arrival [lindex $captures 0] [lindex $captures end] $mean $offset $verdict $offset_limit]
      if {$verdict eq "outside"} {
        lappend outside $label $offset
      }
      dict set offsets $label $offset
    }
  }
  if {[llength $outside]} {
    set excesses [lmap {label offset} $outside { list $label $offset [expr {$offset < 0 ? -$offset : $offset - $offset_limit}] }]
    lassign [lindex [lsort -real -decreasing -index 2 $excesses] 0] label offset
    lappend failures [format "%d capture offsets outside 0 to %.2f ns, worst %.3f ns at %s" \
      [expr {[llength $outside] / 2}] $offset_limit $offset $label]
  }

  # Window of each partition over its registers and macros
  set windows {}
  foreach partition $partitions {
    set label [expr {$partition eq "" ? "partition" : $partition}]
    if {![dict exists $levels $partition]} {
      lappend failures "no $clock clock pin in $label"
      continue
    }
    set values [lsort -real [dict get $levels $partition]]
    dict set windows $label [list [lindex $values 0] [lindex $values end]]
    clock_allocation_print [format "%s %s window %s: %d clock pins at %.3f to %.3f ns" $prefix $clock $label [llength $values] [lindex $values 0] [lindex $values end]]
  }
  set result [dict create offsets $offsets windows $windows failures {} lines {}]
  if {![dict size $windows]} {
    lappend failures "no partition window"
    clock_allocation_print "$prefix $clock allocation: [dict size $offsets] capture offsets, 0 windows, FAIL: [join $failures {, }]"
    dict set result failures $failures
    dict set result lines $lines
    return $result
  }

  # Spread of the partitions' window starts and ends
  set starts [lsort -real [lmap {label window} $windows { lindex $window 0 }]]
  set ends [lsort -real [lmap {label window} $windows { lindex $window 1 }]]
  set start_spread [format %.3f [expr {[lindex $starts end] - [lindex $starts 0]}]]
  set end_spread [format %.3f [expr {[lindex $ends end] - [lindex $ends 0]}]]
  dict set result start_spread $start_spread
  dict set result end_spread $end_spread
  if {[dict size $windows] > 1} {
    set verdict [expr {$start_spread <= $window_limit && $end_spread <= $window_limit ? "within" : "over"}]
    clock_allocation_print [format "%s %s partition windows: starts %.3f to %.3f ns (spread %.3f), ends %.3f to %.3f ns (spread %.3f), %s %.2f ns each" \
      $prefix $clock [lindex $starts 0] [lindex $starts end] $start_spread [lindex $ends 0] [lindex $ends end] $end_spread $verdict $window_limit]
    if {$start_spread > $window_limit} {
      lappend failures "partition window starts $start_spread ns apart, over $window_limit"
    }
    if {$end_spread > $window_limit} {
      lappend failures "partition window ends $end_spread ns apart, over $window_limit"
    }
  }

  # The top's own window, nested in the domain's window that the partitions set. A partition timed alone
  # has no top.
  set first [lindex $starts 0]
  set last [lindex $ends end]
  if {"" ni $partitions} {
    if {![dict exists $levels top]} {
      lappend failures "no $clock clock pin in the top"
    } else {
      set values [lsort -real [dict get $levels top]]
      set top_start [lindex $values 0]
      set top_end [lindex $values end]
      set allowed_end [expr {$first + $skew_limit}]
      set verdict [expr {[format %.3f $top_start] >= [format %.3f $first] && [format %.3f $top_end] <= [format %.3f $allowed_end] ? "inside" : "outside"}]
      clock_allocation_print [format "%s %s top window: %d clock pins at %.3f to %.3f ns, %s the %.3f to %.3f ns that the partitions leave" \
        $prefix $clock [llength $values] $top_start $top_end $verdict $first $allowed_end]
      if {[format %.3f $top_start] < [format %.3f $first]} {
        lappend failures [format "top window starts at %.3f ns, before the partitions' %.3f ns" $top_start $first]
      }
      if {[format %.3f $top_end] > [format %.3f $allowed_end]} {
        lappend failures [format "top window ends at %.3f ns, after the %.3f ns that the skew limit leaves" $top_end $allowed_end]
      }
      dict set result top [list $top_start $top_end]
      set first [expr {min($first, $top_start)}]
      set last [expr {max($last, $top_end)}]
    }

    # The deframer's packer registers sit behind a clock gate and feed the CRC registers through the
    # longest logic of the top, so they must not be clocked later than the CRC registers by more than the
    # top's own tree bound
    if {$clock eq "clk_core"} {
      set packer_limit [dict get $::clock_allocation_limits packer]
      set packer [lsort -real [dict values [dict filter $registers key u_deframer.u_packer.out_data*]]]
      set crc [lsort -real [dict values [dict filter $registers key u_deframer.u_payload.crc*]]]
      if {![llength $packer] || ![llength $crc]} {
        lappend failures "[llength $packer] packer and [llength $crc] CRC registers found"
      } else {
        set late [format %.3f [expr {[lindex $packer end] - [lindex $crc 0]}]]
        clock_allocation_print [format "%s %s packer: %d registers at %.3f to %.3f ns, CRC: %d registers at %.3f to %.3f ns, packer late by %.3f ns, %s %.2f ns" \
          $prefix $clock [llength $packer] [lindex $packer 0] [lindex $packer end] [llength $crc] [lindex $crc 0] [lindex $crc end] $late \
          [expr {$late <= $packer_limit ? "within" : "over"}] $packer_limit]
        if {$late > $packer_limit} {
          lappend failures "packer registers clocked $late ns after the CRC registers, over $packer_limit"
        }
      }
    }
  }

  # Skew of the whole domain, and the verdict
  set skew [format %.3f [expr {$last - $first}]]
  if {$skew > $skew_limit} {
    lappend failures "skew $skew ns over $skew_limit"
  }
  dict set result skew $skew
  dict set result failures $failures
  clock_allocation_print [format "%s %s allocation: %d capture offsets, %d windows, skew %.3f ns, %s" $prefix $clock [dict size $offsets] \
    [dict size $windows] $skew [expr {[llength $failures] ? "FAIL: [join $failures {, }]" : "PASS"}]]
  dict set result lines $lines
  return $result
}
