# Stage checks: constraints, macros and supplies

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}

# Find endpoints that no constraint reaches and registers without a clock.
# Until the chains are stitched the scan outputs are driven by nothing that is timed, so they are only noted.
# The stitching step marks the database with the property scan_stitched.
set report $::env(RESULTS)/constraints_check.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel
set stitched [expr {[odb::dbBoolProperty_find $block scan_stitched] ne "NULL"}]
set heading ""
set unstitched 0
foreach line $lines {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    # A heading whose items are all scan outputs is taken back below
    lappend faults $heading
    set heading_fault [expr {[llength $faults] - 1}]
    continue
  }
  if {![regexp {^\s+(\S+)} $line -> item] || $heading eq ""} continue
  if {!$stitched && [string match "*unconstrained endpoints*" $heading] && [string match {scan_out*} $item]} {
    incr unstitched
  } else {
    lappend faults "$item: $heading"
  }
  if {$heading_fault >= 0} {
    set faults [lreplace $faults $heading_fault $heading_fault]
    set heading_fault -1
  }
}
if {$unstitched} {
  puts "Checks: $unstitched scan outputs have no timed driver until the chains are stitched"
}

# Hold each macro to a fixed place inside the core, on the grid, unrotated and clear of the others
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "macro $name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# Find supply pins that no supply net reaches
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$iterm getSigType]} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net of its kind"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend faults "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}
# Before placement the grid is checked as a floorplan, since the cells stand nowhere yet
set grid_options {}
if {[llength [lmap inst [$block getInsts] { if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue; set inst }]] <= [llength $macros]} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options -error_file $::env(RESULTS)/grid_$net.rpt} message]} {
    lappend faults "the grid of $net is not connected: $message"
  }
}

# Stop on any fault
if {[llength $faults]} {
  foreach fault $faults {
    puts "Error: $fault"
  }
  exit 1
}
puts "Checks: constraints reach every endpoint, [llength $macros] macros are legal, every supply pin is connected"
