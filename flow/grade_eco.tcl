# Timing repair on the extracted routes of a speed grade

# Repair at the slow and the fast corner together
set corners {slow fast}
source flow/libraries.tcl
source $::env(SETTINGS)
read_db $::env(RESULTS)/5_2_route.odb
set ::clock_tree_built 1
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
set_dont_use {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers

# Extract the routed layout in a session of the open tool, whose extractor sign-off uses, and read it at
# each corner with the capacitance scaled as the routed reports scale it. The constraints are read again
# after it, so that the port budgets count from the extracted tree.
proc read_extraction {name} {
  global platform sram sdc_file
  set prefix $::env(RESULTS)/$name
  write_def $prefix.def
  set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef]
  if {[info exists ::env(PARTITION_VIEWS)]} {
    lappend lefs $::env(PARTITION_VIEWS)/vcat_au4.lef
  }
  set channel [open $prefix.extract.tcl w]
  foreach lef $lefs {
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

# Balance what the level asks for on the extracted routes, before the repair
read_extraction 5_3_eco_0
if {[info exists eco_balance]} {
  source $eco_balance
}

# Repair the paths that miss the aims on extracted parasitics, then route the touched nets again and
# extract anew, for at most eco_rounds rounds. The flow's constraints leave the scan controls free and so
# time both modes at once, which reads a few paths (the reset bypass into a partition) worse than either
# mode does. A round that stays short of the aim on such a path is left for the routed reports to judge.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "Timing: %.3f ns setup, %.3f ns hold on the extracted routes" $setup $hold]
set round 0
while {($setup < $eco_setup_aim || $hold < $eco_hold_aim) && $round < $eco_rounds} {
  incr round
  global_route -start_incremental
  repair_design
  if {$setup < $eco_setup_aim} {
    repair_timing -setup -setup_margin $eco_setup_aim
  }
  repair_timing -hold -hold_margin $eco_hold_aim
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS)/5_3_eco_drc.rpt -verbose 0
  read_extraction 5_3_eco_$round
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "Timing: round %d, %.3f ns setup, %.3f ns hold on the extracted routes" $round $setup $hold]
}

# Report the timing on the extracted routes
set report $::env(RESULTS)/5_3_eco_timing.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
foreach clock {clk_core clk_line} {
  report_checks -path_delay max -path_group $clock -format end -group_path_count 10 -digits 3 >> $report
  report_checks -path_delay min -path_group $clock -format end -group_path_count 10 -digits 3 >> $report
}
report_checks -path_delay max -path_group clk_core -fields {slew capacitance fanout} -digits 3 >> $report
report_design_area >> $report

# Count what is left against the rules
set markers [[ord::get_db_block] findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
set opens 0
if {[info exists wiring_check]} {
  source $wiring_check
}
set antennas [check_antennas -report_file $::env(RESULTS)/5_3_antennas.rpt]
puts "Route: $round rounds of repair, $violations violations, $opens wiring faults, $antennas antenna violations"

source flow/checks.tcl
write_def $::env(RESULTS)/5_3_eco.def
if {$violations || $opens || $antennas} {
  puts "Error: the repaired route leaves faults (see 5_3_eco_drc.rpt and 5_3_antennas.rpt)"
  exit 1
}
write_db $::env(RESULTS)/5_3_eco.odb
