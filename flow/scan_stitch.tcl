# Scan chains by location

# Each domain gets its chains, named in scan_chains by index and clock port, the first in the south.
# A chain climbs the west half of its flops and comes back down the east half, in bands of scan_band
# microns, so that it starts and ends near the south edge where its ports are. Each band is run from
# the end nearer the last flop, so that no chain jumps back along a channel or round a macro.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/scan_cells.tcl
set scan_masters [dict values $scan_cells]

# Find the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {$cell eq "sg13g2_slgcp_1"} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort units into bands of height band, entering each band from the end nearer to the point from
proc serpentine {units band upward from} {
  set keyed {}
  foreach unit $units {
    lassign [dict get $unit place] x y
    lappend keyed [list [expr {int($y / $band)}] $x $unit]
  }
  set rows [lsort -integer -unique [lmap entry $keyed { lindex $entry 0 }]]
  if {!$upward} { set rows [lreverse $rows] }
  set ordered {}
  foreach row $rows {
    set in_row [lsort -integer -index 1 [lmap entry $keyed { if {[lindex $entry 0] != $row} continue; set entry }]]
    set west [dict get [lindex $in_row 0 2] place]
    set east [dict get [lindex $in_row end 2] place]
    if {[distance $from $east] < [distance $from $west]} {
      set in_row [lreverse $in_row]
    }
    foreach entry $in_row { lappend ordered [lindex $entry 2] }
    set from [dict get [lindex $ordered end] place]
  }
  return $ordered
}

proc distance {from to} {
  expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}
}

# Gather the scan flops by domain. A synchronizer's first stage travels with its second stage,
# so that its output feeds nothing but that stage and no chain can end on it.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops $inst
  }
}
set partner {}
foreach inst $flops {
  if {![string match *u_stage1 [$inst getName]]} continue
  set second ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
      set second [$iterm getInst]
    }
  }
  if {$second eq ""} {
    puts "Error: synchronizer stage [$inst getName] drives no second stage"
    exit 1
  }
  dict set partner [$second getName] $inst
}
set first_stages [lmap inst [dict values $partner] { $inst getName }]

set units {}
foreach inst $flops {
  if {[$inst getName] in $first_stages} continue
  set members [list $inst]
  if {[dict exists $partner [$inst getName]]} {
    set members [list [dict get $partner [$inst getName]] $inst]
  }
  set domains [lsort -unique [lmap member $members { clock_port [$member findITerm CLK] }]]
  if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
    puts "Error: [$inst getName] has no single clock port ($domains)"
    exit 1
  }
  dict lappend units [lindex $domains 0] [dict create members $members place [center $inst]]
}

# Share each domain's flops between its chains from south to north, then order each chain from the
# middle of the south edge
set band [expr {round($scan_band * $dbu)}]
set die [$block getDieArea]
set south_middle [list [expr {([$die xMin] + [$die xMax]) / 2}] [$die yMin]]
set chains {}
dict for {domain indices} $scan_chains {
  if {![dict exists $units $domain]} {
    puts "Error: no flops on $domain for chains $indices"
    exit 1
  }
  set pool [lsort -integer -index 0 [lmap unit [dict get $units $domain] { list [lindex [dict get $unit place] 1] $unit }]]
  set share [expr {double([llength $pool]) / [llength $indices]}]
  set start 0
  foreach index $indices {
    set end [expr {round($share * ([lsearch $indices $index] + 1))}]
    set part [lsort -integer -index 0 [lmap entry [lrange $pool $start [expr {$end - 1}]] {
      list [lindex [dict get [lindex $entry 1] place] 0] [lindex $entry 1]
    }]]
    set part [lmap entry $part { lindex $entry 1 }]
    set start $end
    set half [expr {[llength $part] / 2}]
    set climb [serpentine [lrange $part 0 [expr {$half - 1}]] $band 1 $south_middle]
    set descent [serpentine [lrange $part $half end] $band 0 [dict get [lindex $climb end] place]]
    dict set chains $index [concat {*}[lmap unit [concat $climb $descent] { dict get $unit members }]]
  }
}

# End each chain on a flop that a reset port clears directly, so that scan_out is known after reset
# in the functional mode. Flops without a reset have their reset pin tied high, and sending-side
# holding registers are cleared only once both domains are in reset, through logic. The reset is
# traced through buffers to a reset port or to the top's reset synchronizers and reset registers.
# Synchronizer stages keep their places.
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL"} { return 0 }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match rst_* [$bterm getName]]} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {[string match u_rst_* [$source getName]]} { return 1 }
    if {![string match sg13g2_buf_* [[$source getMaster] getName]]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

dict for {index members} $chains {
  if {!$scan_end_on_reset || [has_reset [lindex $members end]]} continue
  set found -1
  for {set at [expr {[llength $members] - 1}]} {$at >= 0} {incr at -1} {
    set inst [lindex $members $at]
    if {[string match *u_stage1 [$inst getName]] || [string match *u_stage2 [$inst getName]]} continue
    if {[has_reset $inst]} {
      set found $at
      break
    }
  }
  if {$found < 0} {
    puts "Error: chain $index has no flop with a reset to end on"
    exit 1
  }
  set moved [lindex $members $found]
  dict set chains $index [concat [lreplace $members $found $found] [list $moved]]
  puts "Scan: chain $index ends on [$moved getName], which has a reset"
}

# Take a net for an output pin, making one where the pin drives nothing
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Drop tie cells and buffers that are left driving nothing
proc sweep {block net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $cell] && ![string match sg13g2_buf_* $cell]} return
    set input [expr {[string match sg13g2_buf_* $cell] ? [[$inst findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Wire each chain from scan_in[c] through its flops to scan_out[c]. The output port keeps a buffer
# of its own: the one that held it low is taken over, or a new one is made.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
dict for {index members} $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $previous
  }
  foreach inst $members {
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [output_net $block $inst Q]
  }

  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    sweep $block $old
  } else {
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        puts "Error: scan_out\[$index\] is driven by [$tie getName], not by a tie cell or its buffer"
        exit 1
      }
      $driver disconnect
      if {![llength [lmap iterm [$tie getITerms] { if {[$iterm getNet] eq "NULL"} continue; set iterm }]]} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    lassign [center [lindex $members end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
  }

  set last [lindex $members end]
  if {[string match *u_stage1 [$last getName]]} {
    puts "Error: chain $index ends on the synchronizer stage [$last getName]"
    exit 1
  }
  set length 0
  set from [center [lindex $members 0]]
  foreach inst [lrange $members 1 end] {
    set to [center $inst]
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set from $to
  }
  puts [format "Scan: chain %d on %s, %d flops, %.0f um between flops" $index [clock_port [$last findITerm CLK]] [llength $members] [expr {double($length) / $dbu}]]
}
odb::dbBoolProperty_create $block scan_stitched 1
