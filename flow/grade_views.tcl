# Netlist, parasitics and partition views at global route, one corner a session

source flow/libraries.tcl
source $::env(SETTINGS)

# Read the global-route database, or where the stage refused one on overflow, its DEF
set database $::env(RESULTS)/5_1_grt.odb
if {[file exists $database]} {
  read_db $database
} else {
  read_def $::env(RESULTS)/5_1_grt.def
}
set level [[ord::get_db_block] getName]

# Time the built trees on the level's own wire estimates, which its repairs used
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl

# Route the DEF's nets again, as the stage's last full route did, with the clocks known
if {![file exists $database]} {
  set_routing_layers -signal $signal_layers
  foreach {layers share} $route_adjustments {
    set_global_routing_layer_adjustment $layers $share
  }
  global_route -verbose
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  puts "Views: no database at global route, so 5_1_grt.def was routed again, [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}] gcell edges over their capacity"
}
estimate_parasitics -global_routing -spef_file $::env(RESULTS)/5_1_grt_$corner.spef
puts "Views: $level parasitics of the global routes at the $corner corner in 5_1_grt_$corner.spef"

# Write the netlist once, and count its cells by kind
if {$corner eq "slow"} {
  write_verilog $::env(RESULTS)/5_1_grt.v
  set counts {}
  set area 0.0
  set dbu [[ord::get_db_block] getDefUnits]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [[$iterm getNet] getSigType]
      }
    }
    if {[$master isBlock]} {
      set kind "macros and partitions"
    } elseif {[string match sg13g2_sdf* $name]} {
      set kind "scan flops"
    } elseif {[string match sg13g2_slgcp* $name]} {
      set kind "clock gates"
    } elseif {[$master isSequential]} {
      set kind "other registers"
    } elseif {[regexp {^sg13g2_(buf|inv)_} $name] && $output eq "CLOCK"} {
      set kind "clock tree buffers and inverters"
    } elseif {[regexp {^sg13g2_(buf|inv)_} $name]} {
      set kind "other buffers and inverters"
    } elseif {[string match sg13g2_dlygate* $name]} {
      set kind "delay cells"
    } elseif {[string match sg13g2_tie* $name]} {
      set kind "tie cells"
    } elseif {[string match sg13g2_antenna* $name]} {
      set kind "antenna diodes"
    } else {
      set kind "other logic"
    }
    dict incr counts $kind
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  foreach kind [lsort [dict keys $counts]] {
    puts [format "Views: %s cells, %s: %d" $level $kind [dict get $counts $kind]]
  }
  puts [format "Views: %s cells, all: %d, standard-cell area %.0f um2" $level [llength [[ord::get_db_block] getInsts]] $area]

  # Give each clock's insertion delay and skew within the level, over its registers and macro clock pins,
  # each arrival midway between its early and late values. A partition's registers are timed flat.
  foreach clock {clk_core clk_line} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match vcat_au4* [get_property $cell ref_name]]} continue
      if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
      with_output_to_variable text { report_arrival $pin }
      if {[regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
        lappend arrivals [expr {($early + $late) / 2}]
      }
    }
    set arrivals [lsort -real $arrivals]
    puts [format "Views: %s %s at the %s corner, %d clock pins at %.3f to %.3f ns, skew %.3f ns" $level $clock $corner \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}

# Write the partition's abstract and its timing view at this corner, every routing layer that it uses
# blocked over its whole outline
if {[info exists ::env(VIEWS)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/vcat_au4.lef
  write_timing_model -library_name vcat_au4_$corner $::env(VIEWS)/vcat_au4_$corner.lib
  puts "Views: vcat_au4 abstract and $corner timing view in $::env(VIEWS)"
}
