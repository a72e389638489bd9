# ECO 1: timing and antenna repair on the extracted routes of the edited partition

# Repair at the slow and the fast corner together
set corners {slow fast}
source flow/libraries.tcl
source $::env(SETTINGS)
read_db $::env(RESULTS)/6_2_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
set_dont_use {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# Extract the routed layout in a session of the open tool, whose extractor sign-off uses, and read it at
# each corner with the capacitance scaled as the routed reports scale it
proc read_extraction {name} {
  global platform sram sdc_file
  set prefix $::env(RESULTS)/$name
  write_def $prefix.def
  set channel [open $prefix.extract.tcl w]
  foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef] {
    puts $channel "read_lef $lef"
  }
  puts $channel "read_def $prefix.def"
  puts $channel "define_process_corner -ext_model_index 0 nominal"
  puts $channel "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
  puts $channel "write_spef $prefix.nominal.spef"
  close $channel
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit $prefix.extract.tcl > $prefix.extract.log 2>@1} message]
      || ![file exists $prefix.nominal.spef]} {
    puts "Error: extraction of $prefix.def failed (see $prefix.extract.log): $message"
    exit 1
  }
  foreach {scene scale} {slow 1.12 fast 0.88} {
    set input [open $prefix.nominal.spef]
    set output [open $prefix.$scene.spef w]
    set scaled 0
    while {[gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
        incr scaled
      }
      puts $output $line
    }
    close $input
    close $output
    if {$scaled != 1} {
      puts "Error: $prefix.nominal.spef has no capacitance unit to scale"
      exit 1
    }
    read_spef -corner $scene $prefix.$scene.spef
    file delete $prefix.$scene.spef
  }
  file delete $prefix.nominal.spef $prefix.def
  source flow/read_constraints.tcl
  set_propagated_clock [all_clocks]
}

# Start cells are those of the released database: they keep their places through every legalization
set start_cells {}
set channel [open $::env(RELEASED)/6_final.def]
set in_components 0
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} { set in_components 1; continue }
  if {[regexp {^END COMPONENTS} $line]} break
  if {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master] && ![string match sg13g2_fill_* $master]} {
    dict set start_cells [string map {\\ {}} $name] $master
  }
}
close $channel
# Hold the start cells as they are while repairs run, so that only new cells are resized and new
# buffers go where they fit. A resized start cell would be legalized like a new one and could move.
proc hold_start_cells {value} {
  global block start_cells
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [string map {\\ {}} [$inst getName]]]} {
      $inst setDoNotTouch $value
    }
  }
}

proc legalize {} {
  global block start_cells
  set status {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      dict set status $inst PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst value} $status {
    $inst setPlacementStatus $value
  }
  check_placement -verbose
}

# Count the pins over their slew, capacitance or fanout limit, which an edit can make where it loads a
# start cell's net with the new cells' inputs
proc design_rule_pins {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Repair the paths that miss the aims and the pins over their limits on extracted parasitics, then route
# the touched nets again and extract anew, for at most eco_rounds rounds
read_extraction 6_3_repair_0
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set over [design_rule_pins]
puts [format "Timing: %.3f ns setup, %.3f ns hold on the extracted routes" $setup $hold]
puts "Timing: $over pins over their slew, capacitance or fanout limit"
set round 0
while {($setup < $eco_setup_aim || $hold < $eco_hold_aim || $over > 0) && $round < $eco_rounds} {
  incr round
  global_route -start_incremental
  hold_start_cells 1
  repair_design
  if {$setup < $eco_setup_aim} {
    repair_timing -setup -setup_margin $eco_setup_aim
  }
  repair_timing -hold -hold_margin $eco_hold_aim
  hold_start_cells 0
  legalize
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS)/6_3_repair_drc.rpt -verbose 0
  read_extraction 6_3_repair_$round
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set over [design_rule_pins]
  puts [format "Timing: round %d, %.3f ns setup, %.3f ns hold on the extracted routes" $round $setup $hold]
  puts "Timing: round $round, $over pins over their slew, capacitance or fanout limit"
}

# Put diodes where the new routes break the antenna rules, and route their nets again
set antennas [check_antennas]
for {set pass 0} {$antennas && $pass < 3} {incr pass} {
  global_route -start_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  legalize
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS)/6_3_repair_drc.rpt -verbose 0
  set antennas [check_antennas]
  puts "Route: antenna pass [expr {$pass + 1}], $antennas violations left"
}

# Report the timing on the extracted routes
set report $::env(RESULTS)/6_3_repair_timing.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
foreach clock {clk_core clk_line} {
  report_checks -path_delay max -path_group $clock -format end -group_path_count 10 -digits 3 >> $report
  report_checks -path_delay min -path_group $clock -format end -group_path_count 10 -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# Count what is left against the rules
set markers [$block findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
set opens 0
if {[info exists wiring_check]} {
  source $wiring_check
}
set antennas [check_antennas -report_file $::env(RESULTS)/6_3_antennas.rpt]
puts "Route: $round rounds of repair, $violations violations, $opens wiring faults, $antennas antenna violations"

source flow/checks.tcl
write_def $::env(RESULTS)/6_3_repair.def
if {$violations || $opens || $antennas} {
  puts "Error: the repaired route leaves faults (see 6_3_repair_drc.rpt and 6_3_antennas.rpt)"
  exit 1
}
write_db $::env(RESULTS)/6_3_repair.odb
