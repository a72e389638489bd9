# Partition floorplan

source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design vcat_au4

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the delay buffers, bank 0 to 3, by their master
set buffer_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $buffer_master} {
    lappend buffers [list [$inst getName] $inst]
  }
}
if {[llength $buffers] != 4} {
  puts "Error: [llength $buffers] instances of $buffer_master, four expected"
  exit 1
}
set buffers [lmap entry [lsort -dictionary -index 0 $buffers] { lindex $entry 1 }]
set macro_master [[lindex $buffers 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Add up the standard-cell area as it will stand after the scan swap
source flow/scan_cells.tcl
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[dict exists $scan_cells [$master getName]]} {
    set master [$db findMaster [dict get $scan_cells [$master getName]]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Outline: 1.6 times taller than wide, at the starting utilization outside the macros and their keep-outs.
# The macro column, keep-out included, is blocked but for the rows of its two channels.
source $::env(SETTINGS)
set margin_x [expr {4 * $site_width}]
set margin_y $row_height
set column [expr {$macro_width + $keep_out}]
set needed_area [expr {$cell_area / $utilization}]

# The macro column sets the least height. Buffers 1 and 2 face each other with n-well up to their edges,
# so at least 2 um of p-well must part them (rule NW.b1 asks 1.8 um).
set pwell_gap 2.0
set least_rows [expr {int(ceil((4 * $macro_height + 2 * $channel + $pwell_gap) / $row_height))}]

# Add rows from there until the rows outside the column hold the cells at the utilization, and keep
# the count that comes nearest it. The height that whole rows leave over widens the two channels.
proc outline {rows} {
  global row_height margin_x margin_y aspect site_width macro_height pwell_gap keep_out column
  set core_height [expr {$rows * $row_height}]
  set sites [expr {int(ceil((($core_height + 2 * $margin_y) / $aspect - 2 * $margin_x) / $site_width))}]
  set core_width [expr {$sites * $site_width}]
  set channel [expr {floor(($core_height - 4 * $macro_height - $pwell_gap) / 2 / 0.005) * 0.005}]
  set channel_rows [expr {int(($channel - 2 * $keep_out) / $row_height)}]
  set area [expr {($core_width - $column) * $core_height + 2 * $channel_rows * $row_height * $column}]
  list $sites $channel $area
}
set rows $least_rows
while {[lindex [outline $rows] 2] < $needed_area} {
  incr rows
}
if {$rows > $least_rows && $needed_area - [lindex [outline [expr {$rows - 1}]] 2] < [lindex [outline $rows] 2] - $needed_area} {
  incr rows -1
}
lassign [outline $rows] sites channel area
if {$rows == $least_rows && $area > $needed_area} {
  puts "Floorplan: the macro column sets the height at $rows rows, with more room than the utilization needs"
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/tracks.tcl

# Stack the delay buffers on the west edge, from the south: 0 pins north, channel, 1 pins south,
# 2 pins north, channel, 3 pins south. Buffers 1 and 2 face with their pinless edges.
set x $margin_x
set bottom $margin_y
set top [expr {$margin_y + $core_height}]
set places [list \
  [list $bottom MX] \
  [list [expr {$bottom + $macro_height + $channel}] R0] \
  [list [expr {$top - 2 * $macro_height - $channel}] MX] \
  [list [expr {$top - $macro_height}] R0]]
foreach inst $buffers place $places {
  lassign $place y orientation
  set y [expr {round($y / 0.005) * 0.005}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Close the strip between the die's west edge and the macro column to vertical wires. It is four tracks
# wide, and the global route used it as a corridor between the two channels, where it overflowed.
# Those nets now reach each other through the logic column.
foreach layer {Metal2 Metal4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 [expr {round($bottom * $dbu)}] \
    [expr {round($x * $dbu)}] [expr {round($top * $dbu)}]
}

# Cut the rows under the macros and their keep-outs
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out

# Report the utilization over the rows that are left
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
set blocked_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set blocked_area [expr {$blocked_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
puts [format "Floorplan: die %.2f x %.2f um (%.0f um2), channels %.2f um, cells %.0f um2 after the scan swap, rows %.0f um2, utilization %.1f%%" \
  $die_width $die_height [expr {$die_width * $die_height}] $channel $cell_area [expr {$row_area - $blocked_area}] [expr {100 * $cell_area / ($row_area - $blocked_area)}]]

# Pins on the south edge under the logic column, the clocks at its middle
set logic_left [expr {$x + $column}]
set logic_middle [expr {($logic_left + $die_width) / 2}]
place_pin -pin_name clk_core -layer Metal4 -location [list [expr {$logic_middle - 2.4}] 0] -force_to_die_boundary
place_pin -pin_name clk_line -layer Metal4 -location [list [expr {$logic_middle + 2.4}] 0] -force_to_die_boundary
set signal_pins [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]]} continue
  $bterm getName
}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$logic_left + 5}] [expr {$die_width - 5}]] -pin_names $signal_pins
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4}

# Swap the flops for scan flops before the grid is built
source flow/scan_replace.tcl

# Hold the read loop's registers in the partition (request input, bank tracking, return) and the bank
# multiplexer ahead of the return register to the south end of the logic column, beside their pins, as
# the read loop is planned. Left free, the placer drew the return register into the south channel, and
# the north channel's read data then ran through that channel's mouth to reach it. The region takes the
# east share of the column, because the west side carries the channels' wires north and south, and the
# global route overflowed where they met the region. A region is closed to all other cells, so it is
# sized for its members alone.
proc channel_bank {name} {
  global channel_registers
  set name [string map {\\ {}} $name]
  foreach pattern $channel_registers {
    for {set bank 0} {$bank < 4} {incr bank} {
      if {[string first [format $pattern $bank] $name] == 0} {
        return $bank
      }
    }
  }
  return -1
}
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || !([$master isSequential] || [$master getName] eq "sg13g2_slgcp_1")} continue
  if {![string match $read_loop_registers [$inst getName]] || [channel_bank [$inst getName]] >= 0} continue
  lappend members $inst
}
set stage [lmap inst $members { if {![string match $return_register [$inst getName]]} continue; set inst }]
for {set level 0} {$level < $return_mux_depth} {incr level} {
  set drivers {}
  foreach inst $stage {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {SCD SCE RESET_B}} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock] || $cell in $members} continue
      lappend drivers $cell
      lappend members $cell
    }
  }
  set stage [lsort -unique $drivers]
}
set member_area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set region_width [expr {$read_loop_share * ($margin_x + $core_width - $logic_left)}]
set region_left [expr {round(($margin_x + $core_width - $region_width) / $site_width) * $site_width}]
set region_rows [expr {int(ceil($member_area / $read_loop_density / $region_width / $row_height))}]
set region [odb::dbRegion_create $block read_loop]
odb::dbBox_create $region [expr {round($region_left * $dbu)}] [expr {round($margin_y * $dbu)}] \
  [expr {round(($margin_x + $core_width) * $dbu)}] [expr {round(($margin_y + $region_rows * $row_height) * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region read_loop]
foreach inst $members {
  $group addInst $inst
}
puts [format "Floorplan: %d read-loop cells held to the south %d rows of the logic column east of x %.2f um" [llength $members] $region_rows $region_left]

# Hold each delay buffer's write and capture registers in the channel that its pin edge faces, so that
# one registered bus of each buffer crosses the channel's mouth. The region keeps all other logic out of
# the channel during global placement, and placement releases it afterwards (released_regions in the settings),
# so that the ties, buffers and clock tree that come later can stand beside the registers.
set channel_boxes [list \
  [list [expr {$bottom + $macro_height}] [expr {$bottom + $macro_height + $channel}]] \
  [list [expr {$top - $macro_height - $channel}] [expr {$top - $macro_height}]]]
set groups {}
foreach side {0 1} box $channel_boxes {
  lassign $box low high
  set region [odb::dbRegion_create $block channel_$side]
  odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round(($x + $column) * $dbu)}] [expr {round($high * $dbu)}]
  $region setRegionType INCLUSIVE
  lappend groups [odb::dbGroup_create $region channel_$side]
}
set counts {0 0 0 0}
foreach inst [$block getInsts] {
  set bank [channel_bank [$inst getName]]
  if {$bank < 0 || [[$inst getMaster] isBlock]} continue
  [lindex $groups [expr {$bank / 2}]] addInst $inst
  lset counts $bank [expr {[lindex $counts $bank] + 1}]
}
# Take in the logic that serves only those registers, such as the hold multiplexers ahead of them
foreach group $groups {
  set stage [$group getInsts]
  for {set level 0} {$level < 2} {incr level} {
    set drivers {}
    foreach inst $stage {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm isClocked]} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock] || [$cell getGroup] ne "NULL"} continue
        set private 1
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach load [[$output getNet] getITerms] {
            if {$load ne $output && [[$load getInst] getGroup] ne $group} {
              set private 0
            }
          }
        }
        if {$private} {
          $group addInst $cell
          lappend drivers $cell
        }
      }
    }
    set stage $drivers
  }
}

puts "Floorplan: write and capture registers held in their channels, [join $counts /] cells for banks 0 to 3, [join [lmap group $groups { llength [$group getInsts] }] /] cells in all"

# Read the constraints once the flops are rebuilt, which would drop exceptions on their pins
set sdc_file constraints/vcat_au4_flow.sdc
source flow/read_constraints.tcl
source $platform/setRC.tcl

# Power grid
source flow/pdn_au4.tcl

source flow/checks.tcl
write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
write_verilog $::env(RESULTS)/2_floorplan.v
