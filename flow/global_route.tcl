# Global route, antenna repair and timing on the global routes

# Repair at the slow and the fast corner together
set corners {slow fast}
source flow/libraries.tcl
source $::env(SETTINGS)
read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
set_dont_use {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers

# Put a diode at a place on a net, to be legalized beside it
proc add_diode {block master name x y net} {
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x [expr {max($y, [[$block getCoreArea] yMin])}]
  $diode setPlacementStatus PLACED
  foreach iterm [$diode getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      $iterm connect $net
    }
  }
}
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0

# Put a diode beside each input pin of the level. The level above sees it through an abstract that has
# no antenna figures for its wires, so its wires to these pins would go unchecked.
if {[info exists port_diodes] && $port_diodes} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    lassign [$bterm getFirstPinLocation] found x y
    # Keep brackets out of the name, since parasitic extraction escapes them and then finds no such cell.
    add_diode $block $diode_master "antenna_[string map {\[ _ \] {}} [$bterm getName]]" $x $y [$bterm getNet]
    incr diodes
  }
  puts "Route: $diodes diodes on the input pins"
}

# Put a diode beside each input pin of a partition and beside each gate that a partition drives, for the
# same reason seen from above: the partition's own wires to its pins are not in its abstract's figures.
if {[info exists partition_master]} {
  set port_count $diodes
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set south [expr {[[$inst getBBox] yMin] - round(($keep_out + $row_height) * $dbu)}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
      set box [$iterm getBBox]
      if {[$iterm isInputSignal]} {
        add_diode $block $diode_master "partition_diode_$diodes" [$box xMin] $south $net
        incr diodes
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $block $diode_master "partition_diode_$diodes" $x $y $net
        incr diodes
      }
    }
  }
  puts "Route: [expr {$diodes - $port_count}] diodes at the partitions' input pins and at the gates that they drive"
}
if {$diodes} {
  global_connect
  detailed_placement
}

# Route with the congestion markers of earlier routes cleared, so that those left tell this route's overflow
proc route {args} {
  set block [ord::get_db_block]
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route {*}$args
}

proc overflow {} {
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}
}

# Keep capacity in hand for pin access and the detailed router's detours. The report of an earlier run
# goes first, because a route without overflow writes none.
file delete -force $::env(RESULTS)/5_1_congestion.rpt
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
route -congestion_report_file $::env(RESULTS)/5_1_congestion.rpt -verbose

# Mend timing on the global routes, then route the nets that the repair touched
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
route -start_incremental
route -end_incremental

# Put diodes where the global routes break the antenna rules, then route their nets again
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
route -start_incremental
route -end_incremental

# Route every net again where the incremental routes left overflow, which they only patch around the
# touched nets; a full route can move the others out of the crowded edges
if {[overflow] > 0} {
  puts "Route: [overflow] gcell edges over their capacity after the incremental routes, so all nets are routed again"
  route -verbose
}
set antennas [check_antennas -report_file $::env(RESULTS)/5_1_antennas.rpt]
set overflow [overflow]

# Report the timing on the global routes
estimate_parasitics -global_routing
set report $::env(RESULTS)/5_1_grt_timing.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
foreach clock {clk_core clk_line} {
  report_checks -path_delay max -path_group $clock -format end -group_path_count 10 -digits 3 >> $report
  report_checks -path_delay min -path_group $clock -format end -group_path_count 10 -digits 3 >> $report
}
report_checks -path_delay max -path_group clk_core -fields {slew capacitance fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "Timing: %.3f ns setup, %.3f ns hold on global routes, %d antenna violations left" $setup $hold $antennas]
puts "Route: $overflow gcell edges over their capacity after the last global route"

source flow/checks.tcl
write_def $::env(RESULTS)/5_1_grt.def

# Detailed routing waits for a global route without overflow and for timing that is nearly met, so the
# database that it starts from is written only then
if {$overflow} {
  puts "Error: the global route overflows on $overflow gcell edges (see 5_1_congestion.rpt), so the design is not ready for detailed routing"
  exit 1
}
if {$setup < $route_least_slack || $hold < $route_least_slack} {
  puts [format "Error: the slack on global routes (%.3f ns setup, %.3f ns hold) is under %.3f ns, so the design is not ready for detailed routing" \
    $setup $hold $route_least_slack]
  exit 1
}
write_db $::env(RESULTS)/5_1_grt.odb
