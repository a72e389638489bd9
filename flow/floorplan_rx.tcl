# Top floorplan

source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design vcat_rx

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the partitions, 0 to 3, and the output FIFO macros by their masters
proc find_instances {block master_name count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    puts "Error: [llength $found] instances of $master_name, $count expected"
    exit 1
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}
set partitions [find_instances $block vcat_au4 4]
set fifos [find_instances $block RM_IHPSG13_2P_512x32_c2_bm_bist 2]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set fifo_master [[lindex $fifos 0] getMaster]
set fifo_width [expr {[$fifo_master getWidth] / double($dbu)}]
set fifo_height [expr {[$fifo_master getHeight] / double($dbu)}]

# Outline: 2:1, as wide as four partitions with their channels and a margin at each end
source $::env(SETTINGS)
set margin_x [expr {4 * $site_width}]
set margin_y $row_height
set sites [expr {int(ceil((4 * $partition_width + 3 * $channel + 2 * $end_margin - 2 * $margin_x) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set rows [expr {int(ceil(($die_width / $aspect - 2 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/tracks.tcl

# Partitions 0 to 3 in a row along the north edge, west to east, on the site grid.
# Each is snapped west to the grid, so that no channel grows past its width.
set top [expr {$margin_y + $core_height}]
set y [expr {round(($top - $partition_height) / 0.005) * 0.005}]
set x [expr {$margin_x + $end_margin}]
foreach inst $partitions {
  set x [expr {floor(($x - $margin_x) / $site_width + 1e-6) * $site_width + $margin_x}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $partition_width + $channel}]
}

# Output FIFO macros along the south edge in the east half, flipped so their pins face north,
# leaving room at the east edge for the output registers
set x [expr {$margin_x + $core_width - $east_room - 2 * $fifo_width - $fifo_gap}]
foreach inst $fifos {
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $margin_y] -orientation MX -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $fifo_width + $fifo_gap}]
}

# Cut the rows under the macros and their keep-outs
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out

# Report the band that the top's logic gets
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
set band [expr {$y - $margin_y}]
puts [format "Floorplan: die %.2f x %.2f um, south band %.0f um tall, rows %.0f um2" $die_width $die_height $band $row_area]

# Pins: line and both clocks at the southwest corner, host on the west edge,
# output on the east edge, scan and test controls on the south edge
proc port_names {block pattern} {
  lmap bterm [$block getBTerms] { if {![string match $pattern [$bterm getName]]} continue; $bterm getName }
}
place_pin -pin_name clk_core -layer Metal4 -location {40.0 0} -force_to_die_boundary
place_pin -pin_name clk_line -layer Metal4 -location {45.0 0} -force_to_die_boundary
set_io_pin_constraint -region bottom:50-300 -pin_names [concat [port_names $block line_*] [port_names $block rst_*]]
# The host pins take the lower half of the west edge. At its top they met the member table's wires in the
# corner under partition 0, which the global route then took north through the strip beside the partition.
set_io_pin_constraint -region [format "left:%.2f-%.2f" 20.0 [expr {$band / 2}]] -pin_names [port_names $block host_*]
set_io_pin_constraint -region [format "right:%.2f-%.2f" 20.0 [expr {$band - 20}]] -pin_names [port_names $block out_*]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" 320.0 [expr {$die_width / 2}]] -pin_names [port_names $block scan_*]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4}

# Swap the flops for scan flops before the grid is built
source flow/scan_replace.tcl

# Hold the read loop's top registers where the read loop is planned: each partition's request and return
# registers, with its line and reset registers, in the band under its pins, and the scheduler's issue
# register and the crossbar's output register at the centre of the south band. Only registers and clock
# gates are held, and each region is sized for its own members, because a region is closed to all other
# cells.
proc region_members {block patterns} {
  set members {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || !([$master isSequential] || [$master getName] eq "sg13g2_slgcp_1")} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

proc cell_area {block members} {
  set dbu [$block getDefUnits]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# Make a region of the given width for the members, centred on x, with its top or its middle at y
proc hold_in_region {block name members x y y_anchor width density} {
  global site_width row_height
  set dbu [$block getDefUnits]
  set height [expr {ceil([cell_area $block $members] / $density / $width / $row_height) * $row_height}]
  if {$y_anchor eq "top"} {
    set y_low [expr {$y - $height}]
  } else {
    set y_low [expr {$y - round($height / 2 / $row_height) * $row_height}]
  }
  set left [expr {round(($x - $width / 2) / $site_width) * $site_width}]
  set right [expr {$left + round($width / $site_width) * $site_width}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round(($y_low + $height) * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Floorplan: %d cells of %s held to x %.0f to %.0f um, y %.0f to %.0f um" \
    [llength $members] $name $left $right $y_low [expr {$y_low + $height}]]
}

# The band ends a keep-out short of the partitions, on a row edge
set band_top [expr {floor(($y - $keep_out - $margin_y) / $row_height) * $row_height + $margin_y}]
foreach inst $partitions index {0 1 2 3} {
  set patterns [lmap pattern $partition_registers { string map [list P $index] $pattern }]
  set pin_left Inf
  set pin_right -Inf
  foreach iterm [$inst getITerms] {
    if {![regexp $partition_register_pins [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set pin_left [expr {min($pin_left, [$box xMin] / double($dbu))}]
    set pin_right [expr {max($pin_right, [$box xMax] / double($dbu))}]
  }
  hold_in_region $block read_loop_$index [region_members $block $patterns] [expr {($pin_left + $pin_right) / 2}] \
    $band_top top [expr {$pin_right - $pin_left + 2 * $pin_region_margin}] $read_loop_density
}
set centre_y [expr {$margin_y + round(($band_top - $margin_y) / 2 / $row_height) * $row_height}]
set members [region_members $block $centre_registers]
set width [expr {sqrt([cell_area $block $members] / $read_loop_density)}]
hold_in_region $block read_loop_centre $members [expr {$margin_x + $core_width / 2}] $centre_y middle \
  $width $read_loop_density

# Make a region between y_low and y_high, as wide as the members need at the density, starting at x and
# growing east, or west for a negative direction
proc hold_in_band {block name members x direction y_low y_high density} {
  global site_width
  set dbu [$block getDefUnits]
  set members [lmap inst $members { if {[$inst getGroup] ne "NULL"} continue; set inst }]
  set width [expr {[cell_area $block $members] / $density / ($y_high - $y_low)}]
  set width [expr {ceil($width / $site_width) * $site_width}]
  set left [expr {round(($direction > 0 ? $x : $x - $width) / $site_width) * $site_width}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round(($left + $width) * $dbu)}] [expr {round($y_high * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Floorplan: %d cells of %s held to x %.0f to %.0f um, y %.0f to %.0f um" \
    [llength $members] $name $left [expr {$left + $width}] $y_low $y_high]
  return [list $left [expr {$left + $width}]]
}

# Add to a unit's registers the logic that feeds only them: a combinational cell joins when every pin
# that it drives belongs to the unit, so paths between units stay free
proc unit_cone {block registers} {
  set member [dict create]
  foreach inst $registers {
    dict set member [$inst getName] 1
  }
  set cone $registers
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $member $name]} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
      set sinks 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
          set inside 0
          break
        }
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} continue
          incr sinks
          if {![dict exists $member [[$sink getInst] getName]]} {
            set inside 0
            break
          }
        }
        if {!$inside} break
      }
      if {$inside && $sinks > 0} {
        dict set member $name 1
        lappend cone $inst
        set changed 1
      }
    }
  }
  return $cone
}

# Hold the registers of the units after the crossbar in data-flow order towards the output pins: the
# reinterleaver east of the centre, the deframer over the western FIFO macro, and the output arbiter at
# the east edge beside the output pins. The FIFO's own logic stays free over the macros between them.
# Lanes of guide_lane microns north and south of the regions stay open to other cells, such as the
# buffers of the reset and test-control trees that cross the band.
set centre_east [lindex [[$block findRegion read_loop_centre] getBoundaries] 0]
set centre_east [expr {[$centre_east xMax] / double($dbu)}]
set fifo_box [[lindex $fifos 0] getBBox]
set fifo_west [expr {[$fifo_box xMin] / double($dbu)}]
set fifo_top [expr {[$fifo_box yMax] / double($dbu) + $keep_out}]
set fifo_top [expr {ceil(($fifo_top - $margin_y) / $row_height) * $row_height + $margin_y}]
set pin_regions_low [expr {$band_top - $row_height * ceil(($band_top - $margin_y) / 6 / $row_height)}]
foreach region [$block getRegions] {
  if {![string match read_loop_? [$region getName]]} continue
  set box [lindex [$region getBoundaries] 0]
  set pin_regions_low [expr {min($pin_regions_low, [$box yMin] / double($dbu))}]
}
set lane_low [expr {$margin_y + $guide_lane}]
set lane_high [expr {$band_top - $guide_lane}]
# Hold the member table and the scheduler together west of the crossbar, clear of the west end. The
# scheduler's view multiplexers read every slot of the table, so the two must not be parted: held apart,
# their buses overflowed the band at the border between them. At the west end the table's wires filled the
# corner under partition 0, and the global route took them north through the strip beside the partition.
set table_east $centre_east
if {[info exists guide_scheduler_table]} {
  lassign [hold_in_band $block scheduler_table [unit_cone $block [region_members $block $guide_scheduler_table]] \
    [expr {$margin_x + $scheduler_table_west}] 1 $lane_low $lane_high $unit_guide_density] -> table_east
}
lassign [hold_in_band $block reinterleaver [unit_cone $block [region_members $block $guide_reinterleaver]] \
  [expr {max($centre_east, $table_east) + $guide_gap}] 1 $lane_low $lane_high $unit_guide_density] -> reinterleaver_east
hold_in_band $block deframer [unit_cone $block [region_members $block $guide_deframer]] \
  [expr {max($fifo_west, $reinterleaver_east + $guide_gap)}] 1 $fifo_top [expr {$pin_regions_low - $guide_gap}] \
  $unit_guide_density
hold_in_band $block output_arbiter [unit_cone $block [region_members $block $guide_output_arbiter]] \
  [expr {$margin_x + $core_width}] -1 $lane_low $lane_high $unit_guide_density

# Read the constraints once the flops are rebuilt, which would drop exceptions on their pins
set sdc_file constraints/vcat_rx_flow.sdc
source flow/read_constraints.tcl
source $platform/setRC.tcl

# Power grid
source flow/pdn_rx.tcl

source flow/checks.tcl
write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
write_verilog $::env(RESULTS)/2_floorplan.v
