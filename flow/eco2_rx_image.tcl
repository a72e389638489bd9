# Top after ECO 2 with the added cells marked

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $::env(PARTITION_VIEWS)/vcat_au4.lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the names of the released layout's cells
set released [dict create]
set handle [open $::env(RELEASED_DEF)]
set inside 0
while {[gets $handle line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)} $line -> name]} {
    dict set released [string map {\\ {}} $name] 1
  }
}
close $handle

# Mark every cell that the ECO added, fill aside, and note the box around them
set added 0
set box {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $released $name] || [string match "sg13g2_fill_*" [[$inst getMaster] getName]]} continue
  gui::highlight_inst [$inst getName] 0
  incr added
  set cell [$inst getBBox]
  if {![llength $box]} {
    set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  } else {
    lassign $box x1 y1 x2 y2
    set box [list [expr {min($x1, [$cell xMin])}] [expr {min($y1, [$cell yMin])}] [expr {max($x2, [$cell xMax])}] [expr {max($y2, [$cell yMax])}]]
  }
}
if {$added == 0} {
  puts "Error: no cell of the ECO found"
  exit 1
}
lassign $box x1 y1 x2 y2
puts [format "ECO: %d added cells marked, within %.0f to %.0f um in x and %.0f to %.0f um in y" $added \
  [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]

# Hide the wires and fill, so that the cells show
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::fit

# Draw the whole die, then the area round the added cells with a margin of 50 um
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
set margin [expr {50 * $dbu}]
set area [list [expr {max(0, $x1 - $margin) / double($dbu)}] [expr {max(0, $y1 - $margin) / double($dbu)}] \
  [expr {min([$die xMax], $x2 + $margin) / double($dbu)}] [expr {min([$die yMax], $y2 + $margin) / double($dbu)}]]
save_image -area $area -resolution $::env(DETAIL_RESOLUTION) $::env(DETAIL_IMAGE)
exit
