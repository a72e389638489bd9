# ECO 1: netlist edit and placement on the released routed partition

source flow/libraries.tcl
source $::env(SETTINGS)
read_db $::env(RELEASED)/6_final.odb
source $::env(PLAN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
set ::clock_tree_built 1
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
set_routing_layers -signal $signal_layers
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# Take out the fill, and note the start cells and how each was placed
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "ECO: [dict size $start_status] start cells without fill"

# Note the clock network, which the sweep never touches: every cell from a clock pin back to a port
set clock_cells {}
set scan_masters [dict values $scan_cells]
proc clock_driver_chain {iterm} {
  global clock_cells
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {[dict exists $clock_cells [$inst getName]]} return
    dict set clock_cells [$inst getName] 1
    set inputs [lmap term [$inst getITerms] { if {![$term isInputSignal]} continue; set term }]
    if {[llength $inputs] == 0} return
    set clock_input [lindex $inputs 0]
    foreach term $inputs {
      if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] eq "CLK"} { set clock_input $term }
    }
    set net [$clock_input getNet]
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
      if {[$iterm isInputSignal]} { clock_driver_chain $iterm }
    }
  }
}
puts "ECO: [dict size $clock_cells] cells on the clock network"

# Begin the routes' edit session, so that the router follows every change below
global_route -start_incremental

set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  global block
  set inst [$block findInst [escaped $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  if {$inst eq "NULL"} {
    puts "Error: the plan names $name, which the database does not hold"
    exit 1
  }
  return $inst
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco1_[string map {[ _ ] _ . _ $ _} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Tie cells for constants, up to eight loads a cell
set ties {}
set tie_count 0
proc tie_net {value} {
  global block db ties tie_count
  if {[dict exists $ties $value]} {
    lassign [dict get $ties $value] net loads
    if {$loads < 8} {
      dict set ties $value [list $net [expr {$loads + 1}]]
      return $net
    }
  }
  set master [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set inst [odb::dbInst_create $block $master "eco1_tie_$tie_count"]
  set net [odb::dbNet_create $block "eco1_tie_net_$tie_count"]
  incr tie_count
  [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  dict set ties $value [list $net 1]
  return $net
}

# Net of a plan reference: a new net, a pin of a start cell, an input port, or a constant
proc net_of {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
    }
    pin {
      set net [output_net [find_inst $name] $pin]
    }
    port {
      # An input port drives its port buffer, whose output the logic reads
      set net [[$block findBTerm $name] getNet]
      set loads [lmap term [$net getITerms] { if {[[[$term getInst] getMaster] getName] eq "sg13g2_antennanp"} continue; set term }]
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm X]
        set net [$net getNet]
      }
    }
    const {
      set net [tie_net $name]
    }
    default {
      puts "Error: the plan holds a reference of kind $kind"
      exit 1
    }
  }
  if {$net eq "NULL"} {
    puts "Error: the plan's reference $reference has no net"
    exit 1
  }
  return $net
}

proc connect {iterm net} {
  global sweep
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend sweep $old
    touch $old
  }
  $iterm connect $net
  touch $net
}

# Create the new nets and the cones' cells
set sweep {}
set added {}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    puts "Error: $name of $master cannot be made"
    exit 1
  }
  lappend added $inst
  foreach {pin reference} $pins {
    connect [$inst findITerm $pin] [net_of $reference]
  }
}

# Create the new registers as scan flops, named as synthesis names them
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master pins reset clock
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} {
    puts "Error: register $name of $master cannot be made"
    exit 1
  }
  lappend added $inst
  lappend new_flops [list $inst $reset $clock]
  foreach {pin reference} $pins {
    connect [$inst findITerm $pin] [net_of $reference]
  }
}

# Rewire the changed pins of start cells
set rewired 0
foreach rewire $eco_rewires {
  lassign $rewire target pin reference
  lassign $target kind name
  if {$kind eq "port"} {
    set driver [[[$block findBTerm $name] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      puts "Error: output $name has no port buffer to rewire"
      exit 1
    }
    connect [[$driver getInst] findITerm A] [net_of $reference]
  } else {
    connect [[find_inst $name] findITerm $pin] [net_of $reference]
  }
  incr rewired
}
puts "ECO: [llength $eco_cells] cells and [llength $eco_flops] registers added, $rewired pins rewired"

# Place each new cell at the middle of the pins it connects to, once they have places
proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set unplaced $added
for {set pass 0} {$pass < 32 && [llength $unplaced]} {incr pass} {
  set waiting {}
  set located {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] in {NONE UNPLACED}} continue
        lassign [pin_center $other] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      lappend located [list $inst [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    } else {
      lappend waiting $inst
    }
  }
  if {![llength $located]} break
  foreach entry $located {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  puts "Error: [llength $unplaced] new cells connect to nothing placed, such as [[lindex $unplaced 0] getName]"
  exit 1
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
proc by_distance {inst names} {
  set keyed {}
  foreach name $names {
    set other [find_inst $name]
    lappend keyed [list [distance $inst $other] $other]
  }
  lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }
}
proc sinks {net} {
  llength [lmap term [$net getITerms] { if {![$term isInputSignal]} continue; set term }]
}

# Reset of each new flop from its nearest neighbour of the same reset that has room on its net
set fanout_limit 8
set near [expr {round(60.0 * $dbu)}]
foreach entry $new_flops {
  lassign $entry inst reset clock
  if {$reset < 0} continue
  set neighbours [by_distance $inst [dict get $eco_reset_classes $reset]]
  set chosen [lindex $neighbours 0]
  foreach neighbour $neighbours {
    if {[distance $inst $neighbour] > $near} break
    if {[sinks [[$neighbour findITerm RESET_B] getNet]] < $fanout_limit} {
      set chosen $neighbour
      break
    }
  }
  connect [$inst findITerm RESET_B] [[$chosen findITerm RESET_B] getNet]
  puts "ECO: [$inst getName] takes its reset from beside [$chosen getName]"
}

# Clock of each new flop from the nearest leaf net of its clock that has room, reckoned to the leaf's
# nearest pin. Where none lies within leaf_reach, a new leaf buffer beside the nearest leaf takes that
# leaf's parent net, and the flops that follow may share it.
set leaf_reach [expr {round(150.0 * $dbu)}]
set leaf_buffers 0
set scan_classes $eco_clock_classes
proc leaf_distance {inst net} {
  set best ""
  foreach term [$net getITerms] {
    set other [$term getInst]
    if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} continue
    set d [distance $inst $other]
    if {$best eq "" || $d < $best} { set best $d }
  }
  return $best
}
foreach entry $new_flops {
  lassign $entry inst reset clock
  lassign [dict get $eco_clock_classes $clock] port names
  set leaves {}
  foreach name $names {
    dict set leaves [[[find_inst $name] findITerm CLK] getNet] 1
  }
  set chosen ""
  foreach leaf [dict keys $leaves] {
    set d [leaf_distance $inst $leaf]
    if {$d eq ""} continue
    if {[sinks $leaf] < $fanout_limit && $d <= $leaf_reach && ($chosen eq "" || $d < [lindex $chosen 1])} {
      set chosen [list $leaf $d]
    }
  }
  if {$chosen ne ""} {
    set chosen [lindex $chosen 0]
  } else {
    set buffer ""
    foreach leaf [dict keys $leaves] {
      set output [$leaf getFirstOutput]
      if {$output eq "NULL"} continue
      set driver [$output getInst]
      if {[$driver findITerm A] eq "NULL"} continue
      if {[sinks [[$driver findITerm A] getNet]] >= $fanout_limit} continue
      if {$buffer eq "" || [distance $inst $driver] < [distance $inst $buffer]} { set buffer $driver }
    }
    if {$buffer eq ""} {
      puts "Error: no leaf of $port has room, and no leaf buffer's parent has room"
      exit 1
    }
    set parent [[$buffer findITerm A] getNet]
    set twin [odb::dbInst_create $block [$buffer getMaster] "eco1_clkbuf_$leaf_buffers"]
    set chosen [odb::dbNet_create $block "eco1_clknet_$leaf_buffers"]
    incr leaf_buffers
    connect [$twin findITerm A] $parent
    foreach term [$buffer getITerms] {
      if {[$term isOutputSignal]} { [$twin findITerm [[$term getMTerm] getName]] connect $chosen }
    }
    lassign [center $buffer] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    lappend added $twin
    dict set clock_cells [$twin getName] 1
  }
  connect [$inst findITerm CLK] $chosen
  dict set eco_clock_classes $clock [list $port [concat $names [list [$inst getName]]]]
  puts [format "ECO: %s on %s leaf %s (%d sinks), %.1f um to its nearest pin" [$inst getName] $port [$chosen getName] [sinks $chosen] [expr {double([leaf_distance $inst $chosen]) / $dbu}]]
}

# Join each new flop to a chain of its clock, ahead of the nearest flop of that clock: the chain's
# ends stay, so no chain comes to end on a synchronizer's first stage. A new first stage goes in
# together with its second stage.
set partner {}
foreach entry $new_flops {
  set inst [lindex $entry 0]
  if {![string match *u_stage1 [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact [lmap flop $new_flops { lindex $flop 0 }] [$iterm getInst]] >= 0} {
      dict set partner [[$iterm getInst] getName] $inst
    }
  }
}
set first_stages [dict values $partner]
foreach entry $new_flops {
  lassign $entry inst reset clock
  if {[lsearch -exact $first_stages $inst] >= 0} continue
  if {[string match *u_stage1 [$inst getName]]} {
    puts "Error: new first stage [$inst getName] has no new second stage"
    exit 1
  }
  set members [list $inst]
  if {[dict exists $partner [$inst getName]]} {
    set members [list [dict get $partner [$inst getName]] $inst]
  }
  lassign [dict get $scan_classes $clock] port names
  set next [lindex [by_distance $inst $names] 0]
  set previous [[$next findITerm SCD] getNet]
  set enable [[$next findITerm SCE] getNet]
  foreach member $members {
    connect [$member findITerm SCD] $previous
    connect [$member findITerm SCE] $enable
    set previous [output_net $member Q]
  }
  connect [$next findITerm SCD] $previous
  puts "ECO: [join [lmap member $members { $member getName }] {, }] joins a chain of $port ahead of [$next getName]"
}

# Remove the registers that the change drops, closing their chains around them
foreach name $eco_removed {
  set inst [find_inst $name]
  set scan_in [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SCD" && [[$load getMaster] getName] in $scan_masters) || [string match scan_out_buffer_* [$load getName]]
          || ([string match sg13g2_buf_* [[$load getMaster] getName]] && [llength [[[$load findITerm X] getNet] getBTerms]])} {
        connect $iterm $scan_in
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} { lappend sweep $net }
    touch $net
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
}

# Sweep what goes dead: cells whose outputs drive nothing, over and over, never on the clock network
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr count }
  }
  return $count
}
set removed_cells {}
while {[llength $sweep]} {
  set net [lindex $sweep end]
  set sweep [lrange $sweep 0 end-1]
  if {[catch {$net getName}] || [loads $net]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_cells [$inst getName]] || $master in $scan_masters || [[$inst getMaster] isBlock]
        || [string match sg13g2_*lgcp* $master]} continue
    set outputs [lmap term [$inst getITerms] { if {![$term isOutputSignal]} continue; set term }]
    if {[llength [lmap term $outputs { if {[$term getNet] eq "NULL" || ![loads [$term getNet]]} continue; set term }]]} continue
    foreach term [$inst getITerms] {
      set other [$term getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
      if {[$term isInputSignal]} { lappend sweep $other }
      touch $other
      $term disconnect
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  foreach term [$net getITerms] {
    set diode [$term getInst]
    if {[[$diode getMaster] getName] eq "sg13g2_antennanp"} {
      lappend removed_cells [$diode getName]
      odb::dbInst_destroy $diode
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $removed_cells] cells swept, [llength $eco_removed] registers removed"

# Every net with a load has one driver
set faults 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set drivers [llength [lmap term [$net getITerms] { if {![$term isOutputSignal]} continue; set term }]]
  incr drivers [llength [lmap term [$net getBTerms] { if {[$term getIoType] ne "INPUT"} continue; set term }]]
  if {[loads $net] && $drivers != 1} {
    puts "Error: net [$net getName] has $drivers drivers"
    incr faults
  }
}
if {$faults} { exit 1 }

# Legalize the new cells with the start cells locked, then give those their own status back
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set before {}
foreach inst $added {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
global_connect
check_placement -verbose
set moved 0
foreach inst $added {
  set shift [expr {abs([lindex [$inst getLocation] 0] - [lindex [dict get $before [$inst getName]] 0]) + abs([lindex [$inst getLocation] 1] - [lindex [dict get $before [$inst getName]] 1])}]
  set moved [expr {max($moved, $shift)}]
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
puts [format "ECO: new cells legalized, the farthest %.1f um from its first place" [expr {double($moved) / $dbu}]]

# Route the touched nets anew
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "ECO: $rerouted nets touched and routed again"

set channel [open $::env(RESULTS)/6_1_edit.rpt w]
puts $channel "added [llength $added]"
puts $channel "swept [llength $removed_cells]"
puts $channel "removed_registers [llength $eco_removed]"
puts $channel "rewired $rewired"
puts $channel "leaf_buffers $leaf_buffers"
puts $channel "nets_touched $rerouted"
foreach inst $added { puts $channel "new [$inst getName] [[$inst getMaster] getName]" }
foreach name $removed_cells { puts $channel "swept $name" }
close $channel

source flow/checks.tcl
write_db $::env(RESULTS)/6_1_edit.odb
